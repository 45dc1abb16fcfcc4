// Buffer credits and the writeback-bus register of victim and migration readouts.
module slc_evict
  import slc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // CREDITS
  input  logic                      swbc_credit,
  input  logic                      consume,
  output logic                      credit_ok,

  // STAGE 3 READOUT BEAT
  input  logic                      beat_valid,
  input  logic [ENTRY_BITS-1:0]     beat_entry,
  input  logic [1:0]                beat_num,
  input  logic [LINE_BITS-1:0]      beat_line,
  input  logic [2:0]                beat_class,
  input  logic [1:0]                beat_kind,

  // STAGE 4 DATA
  input  logic [DATA_BITS-1:0]      beat_data,
  input  logic [CHECK_BITS-1:0]     beat_check,

  // WRITEBACK BUS
  output logic                      swb_valid,
  output logic [1:0]                swb_kind,
  output logic [ENTRY_BITS-1:0]     swb_entry,
  output logic [LINE_BITS-1:0]      swb_line,
  output logic [2:0]                swb_class,
  output logic [1:0]                swb_beat,
  output logic [DATA_BITS-1:0]      swb_data,
  output logic [CHECK_BITS-1:0]     swb_check
);

  localparam int CREDIT_BITS = $clog2(BUF_LINES_PER_SLICE + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   stage4_valid;
  logic [ENTRY_BITS-1:0]  stage4_entry;
  logic [1:0]             stage4_beat;
  logic [LINE_BITS-1:0]   stage4_line;
  logic [2:0]             stage4_class;
  logic [1:0]             stage4_kind;
  logic                   stage4_clk;
  logic                   bus_clk;

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(BUF_LINES_PER_SLICE);
    end else if (swbc_credit & ~consume) begin
      credits <= credits + 1'b1;
    end else if (consume & ~swbc_credit) begin
      credits <= credits - 1'b1;
    end
  end

  assign credit_ok = credits != '0;

  // STAGE 4
  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      swb_valid    <= 1'b0;
    end else begin
      stage4_valid <= beat_valid;
      swb_valid    <= stage4_valid;
    end
  end

  slc_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_entry <= beat_entry;
    stage4_beat  <= beat_num;
    stage4_line  <= beat_line;
    stage4_class <= beat_class;
    stage4_kind  <= beat_kind;
  end

  // BUS REGISTER
  slc_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    swb_kind  <= stage4_kind;
    swb_entry <= stage4_entry;
    swb_line  <= stage4_line;
    swb_class <= stage4_class;
    swb_beat  <= stage4_beat;
    swb_data  <= beat_data;
    swb_check <= beat_check;
  end

endmodule
