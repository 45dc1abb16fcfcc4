// Behavioural model of the 128 x 64 two-clock register file macro.
module fakeregfile_128x64 (
  rclk,
  wclk,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input             rclk;
  input             wclk;
  input             wen_in;
  input             ren_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] memory [0:127];

  // A write replaces the bits whose wmask_in bit is 1. When both ports are
  // clocked by the same edge, a read of the row being written returns the old
  // word. rdata_out holds its value through cycles without a read.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
