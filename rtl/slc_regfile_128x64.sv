// Two-clock 128 x 64 register file whose enables are held off during scan shift.
module slc_regfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_enable;
  logic read_enable;

  assign write_enable = wen & ~scan_en;
  assign read_enable  = ren & ~scan_en;

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
