// Cache reset stages of one lane, in the channel beside its slice, bypassed in test mode.
module slc_reset_pipe #(
  parameter int DEPTH = 1
) (
  input  logic clk,
  input  logic rst_in_n,            // from the hub or from the lane to the west
  input  logic test_mode,
  output logic rst_next_n,          // to the lane to the east
  output logic lane_rst_n,          // channel registers and writeback chain stage
  output logic slice_rst_n          // the slice's reset pin alone
);

  logic [DEPTH-1:0] stage;
  logic             slice_stage;
  logic             last_input;

  // STAGES
  // The first stage also feeds the next lane east. The lanes nearer the hub add
  // stages of their own, so every lane leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    stage[0] <= rst_in_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // SLICE STAGE
  // The slice's pin has a copy of the last stage of its own, so that this
  // flop and its test mode select stand at the pin. The slice asks for its
  // reset about 500 ps before the edge.
  if (DEPTH > 1) begin : g_last_input
    assign last_input = stage[DEPTH-2];
  end else begin : g_first_input
    assign last_input = rst_in_n;
  end

  always_ff @(posedge clk) begin
    slice_stage <= last_input;
  end

  assign rst_next_n = test_mode ? rst_in_n : stage[0];
  assign lane_rst_n = test_mode ? rst_in_n : stage[DEPTH-1];
  assign slice_rst_n = test_mode ? rst_in_n : slice_stage;

endmodule
