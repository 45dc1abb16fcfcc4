// Cache reset stages of one lane, in the channel beside its slice, bypassed in test mode.
module slc_reset_pipe #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_in_n,            // from the hub or from the lane to the west
  input  logic test_mode,
  output logic rst_next_n,          // to the lane to the east
  output logic lane_rst_n
);

  logic [DEPTH-1:0] stage;

  // STAGES
  // The first stage also feeds the next lane east. The lanes nearer the hub add
  // stages of their own, so every lane leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign rst_next_n = test_mode ? rst_in_n : stage[0];
  assign lane_rst_n = test_mode ? rst_in_n : stage[DEPTH-1];

endmodule
