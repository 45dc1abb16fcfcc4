// Cache reset to each slice through two pipeline registers, bypassed in test mode.
module slc_reset_pipe
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic [NUM_SLICES-1:0] first_stage;
  logic [NUM_SLICES-1:0] second_stage;

  // PIPELINE
  // Every slice gets the same two stages, so all four leave reset in the same cycle.
  always_ff @(posedge clk) begin
    first_stage <= {NUM_SLICES{rst_n}};
    second_stage <= first_stage;
  end

  assign slice_rst_n = test_mode ? {NUM_SLICES{rst_n}} : second_stage;

endmodule
