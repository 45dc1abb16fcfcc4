// AXI4 write manager with one four-beat burst for each buffer line and the slot as the ID.
module slc_axi_wr
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // FROM THE BUFFER
  input  logic                 aw_push,
  input  logic [4:0]           aw_id,
  input  logic [LINE_BITS-1:0] aw_line,
  output logic [1:0]           aw_count,
  input  logic                 w_push,
  input  logic [DATA_BITS-1:0] w_data,
  input  logic                 w_last,
  output logic [1:0]           w_count,
  output logic                 b_valid,
  output logic [4:0]           b_id,
  output logic                 b_error,

  // AXI4 WRITE CHANNELS
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [4:0]           m_axi_awid,
  output logic [ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [DATA_BITS-1:0] m_axi_wdata,
  output logic [STRB_BITS-1:0] m_axi_wstrb,
  output logic                 m_axi_wlast,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [4:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp
);

  localparam int AW_BITS = 5 + LINE_BITS;
  localparam int W_BITS  = DATA_BITS + 1;

  // ADDRESS CHANNEL
  logic [AW_BITS-1:0] aw_head;

  slc_fifo #(
    .WIDTH      (AW_BITS),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (aw_push),
    .push_data  ({aw_id, aw_line}),
    .pop        (m_axi_awready),
    .head_valid (m_axi_awvalid),
    .head_data  (aw_head),
    .count      (aw_count)
  );

  assign m_axi_awid = aw_head[AW_BITS-1:LINE_BITS];
  assign m_axi_awaddr = {aw_head[LINE_BITS-1:0], 6'b000000};
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // DATA CHANNEL
  logic [W_BITS-1:0] w_head;

  slc_fifo #(
    .WIDTH      (W_BITS),
    .DEPTH      (3),
    .COUNT_BITS (2)
  ) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (w_push),
    .push_data  ({w_last, w_data}),
    .pop        (m_axi_wready),
    .head_valid (m_axi_wvalid),
    .head_data  (w_head),
    .count      (w_count)
  );

  // The queue's words have no reset, so WLAST is forced low with WVALID to keep
  // the control output known from reset on.
  assign m_axi_wlast = m_axi_wvalid && w_head[W_BITS-1];
  assign m_axi_wdata = w_head[DATA_BITS-1:0];
  assign m_axi_wstrb = '1;

  // RESPONSE CHANNEL
  // A response other than OKAY still frees the slot, so its line is lost and counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

  assign b_valid = m_axi_bvalid && m_axi_bready;
  assign b_id = m_axi_bid;
  assign b_error = b_valid && (m_axi_bresp != 2'b00);

endmodule
