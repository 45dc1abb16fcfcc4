// Tag banks of the slice, with the port schedule and the tag sweep after reset.
module slc_tag_array
  import slc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // LOOKUP READ (stage 0)
  input  logic                  read_request,
  input  logic [SET_BITS-1:0]   read_set,

  // ROW WRITE (stage 2)
  input  logic                  write_intent,
  input  logic                  write_macro,
  input  logic [SET_BITS-1:0]   write_set,
  input  logic [511:0]          write_rows,
  input  logic                  write_enable,

  // STAGE 1
  output logic [511:0]          read_rows,
  output logic                  read_conflict,

  // SWEEP
  output logic                  init_done,
  output logic                  sweep_active,
  output logic [SET_BITS-1:0]   sweep_set
);

  logic [1:0]            macro_ce;
  logic [1:0]            macro_we;
  logic [SET_BITS-1:0]   macro_addr [2];
  logic [255:0]          macro_wdata [2];
  logic [255:0]          macro_rdata [2];

  // SWEEP
  // Every set is written with empty entries, one set a cycle, before the
  // switch may send a request.
  assign sweep_active = ~init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_BITS'(SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // PORT SCHEDULE
  // A row write of the operation in stage 2 owns its macro in that cycle. The
  // lookup in stage 0 then reads only the other macro and is answered from the
  // written row when it wants the same set.
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;

    assign write_here = write_intent & (write_macro == 1'(m));

    always_comb begin
      if (sweep_active) begin
        macro_ce[m]    = 1'b1;
        macro_we[m]    = 1'b1;
        macro_addr[m]  = sweep_set;
        macro_wdata[m] = '0;
      end else if (write_here) begin
        macro_ce[m]    = 1'b1;
        macro_we[m]    = write_enable;
        macro_addr[m]  = write_set;
        macro_wdata[m] = write_rows[256 * m +: 256];
      end else begin
        macro_ce[m]    = read_request;
        macro_we[m]    = 1'b0;
        macro_addr[m]  = read_set;
        macro_wdata[m] = write_rows[256 * m +: 256];
      end
    end

    slc_sram_64x256 u_tag_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata[m]),
      .rdata   (macro_rdata[m])
    );
  end

  assign read_rows = {macro_rdata[1], macro_rdata[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_conflict <= 1'b0;
    end else begin
      read_conflict <= read_request & write_intent & (write_set != read_set);
    end
  end

endmodule
