// Wrapping event counters for the error registers of the slices and the memory port.
module slc_error_counters
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  slice_errors_t [NUM_SLICES-1:0]       slice_errors,
  input  logic                                 axi_error,
  output logic [NUM_COUNTERS-1:0][31:0]        counts
);

  logic [NUM_SLICES-1:0] events [NUM_COUNTERS];

  // EVENT GROUPS
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign events[0][s] = slice_errors[s].data_corrected;
    assign events[1][s] = slice_errors[s].data_uncorrected;
    assign events[2][s] = slice_errors[s].tag_corrected;
    assign events[3][s] = slice_errors[s].tag_broken;
    assign events[4][s] = slice_errors[s].broken_request;
    assign events[5][s] = slice_errors[s].walk_skip;
  end

  assign events[6] = NUM_SLICES'(axi_error);

  // COUNTERS
  // The events are registered as they arrive, since the wire from the far
  // channels takes most of a cycle. The sum of one cycle's events is then
  // registered before the add to keep the 32-bit carry in its own cycle.
  for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_counter
    logic [NUM_SLICES-1:0] arrived;
    logic [2:0]            increment;
    logic [31:0]           count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived <= '0;
        increment <= '0;
        count <= '0;
      end else begin
        arrived <= events[c];
        increment <= 3'(arrived[0]) + 3'(arrived[1]) + 3'(arrived[2]) + 3'(arrived[3]);
        count <= count + 32'(increment);
      end
    end

    assign counts[c] = count;
  end

endmodule
