// Five staggered 100 MHz shift clocks from a ring on the test clock, and the captured scan enable.
module slc_shift_clocks (
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [4:0] clk_slot,
  output logic       scan_enable
);

  logic [4:0] ring;

  // RING
  // The ring is loaded with 11000 outside test mode, so it needs no reset and starts in a known phase.
  always_ff @(posedge clk_test) begin
    if (!test_mode) begin
      ring <= 5'b00011;
    end else begin
      ring <= {ring[3:0], ring[4]};
    end
  end

  // SLOT CLOCK CELLS
  for (genvar k = 0; k < 5; k++) begin : g_slot
    slc_clock_gate u_slot_cell (
      .clk       (ring[k]),
      .enable    (1'b1),
      .scan_en   (1'b0),
      .gated_clk (clk_slot[k])
    );
  end

  // SCAN ENABLE CAPTURE
  // The flop sits on the last slot, so the slots change mode in chain order 0 to 4 within one shift cycle.
  // Its clock stops outside test mode, so test_mode masks the held value there.
  logic scan_en_captured;

  always_ff @(posedge clk_slot[4]) begin
    scan_en_captured <= scan_en;
  end

  assign scan_enable = test_mode & scan_en_captured;

endmodule
