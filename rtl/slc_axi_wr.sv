// AXI4 write manager with one four-beat burst for each buffer line and the slot as the ID.
module slc_axi_wr
  import slc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,       // for the queues' checks alone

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

  // ADDRESS QUEUE
  logic               aw_queue_valid;
  logic [AW_BITS-1:0] aw_queue_head;
  logic               aw_load;
  logic               awvalid_q;
  logic               wvalid_q;
  logic               bready_q;

  slc_fifo #(
    .WIDTH      (AW_BITS),
    .DEPTH      (2),
    .COUNT_BITS (2)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (aw_push),
    .push_data  ({aw_id, aw_line}),
    .pop        (aw_load),
    .head_valid (aw_queue_valid),
    .head_data  (aw_queue_head),
    .count      (aw_count)
  );

  // ADDRESS OUTPUT REGISTER
  // Every AW output leaves a flop, because the queue's read select and the
  // wire to the south edge do not fit the memory port's output budget.
  assign aw_load = aw_queue_valid && (!m_axi_awvalid || m_axi_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
    end else begin
      awvalid_q <= aw_queue_valid || (m_axi_awvalid && !m_axi_awready);
    end
  end

  // The reset asserts asynchronously and the flops clear only at the next
  // edge, so the handshake outputs are gated with the reset as well.
  assign m_axi_awvalid = awvalid_q & rst_n;

  logic                 aw_clk;
  logic [LINE_BITS-1:0] aw_line_out;

  slc_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_load),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    m_axi_awid <= aw_queue_head[AW_BITS-1:LINE_BITS];
    aw_line_out <= aw_queue_head[LINE_BITS-1:0];
  end

  assign m_axi_awaddr = {aw_line_out, 6'b000000};
  assign m_axi_awlen = 8'd3;
  assign m_axi_awsize = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // DATA QUEUE
  logic              w_queue_valid;
  logic [W_BITS-1:0] w_queue_head;
  logic              w_load;

  slc_fifo #(
    .WIDTH      (W_BITS),
    .DEPTH      (3),
    .COUNT_BITS (2)
  ) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (w_push),
    .push_data  ({w_last, w_data}),
    .pop        (w_load),
    .head_valid (w_queue_valid),
    .head_data  (w_queue_head),
    .count      (w_count)
  );

  // DATA OUTPUT REGISTER
  // WLAST has a reset and falls with WVALID, so the control output is known
  // from reset on although the data words have no reset.
  assign w_load = w_queue_valid && (!m_axi_wvalid || m_axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else begin
      wvalid_q <= w_queue_valid || (m_axi_wvalid && !m_axi_wready);
      if (w_load) begin
        m_axi_wlast <= w_queue_head[W_BITS-1];
      end else if (m_axi_wready) begin
        m_axi_wlast <= 1'b0;
      end
    end
  end

  assign m_axi_wvalid = wvalid_q & rst_n;

  logic w_clk;

  slc_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_load),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= w_queue_head[DATA_BITS-1:0];
  end

  assign m_axi_wstrb = '1;

  // RESPONSE CHANNEL
  // The response is registered before it reaches the buffer's slot state, so
  // the slot is freed a cycle after the handshake. A response other than OKAY
  // still frees the slot, so its line is lost and counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid <= m_axi_bvalid && m_axi_bready;
      b_error <= m_axi_bvalid && m_axi_bready && (m_axi_bresp != 2'b00);
    end
  end

  assign m_axi_bready = bready_q & rst_n;

  always_ff @(posedge clk) begin
    b_id <= m_axi_bid;
  end

endmodule
