// Requester port with its input registers, remap, credits and in-order response queue.
module slc_port
  import slc_pkg::*;
  import slc_hub_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 ports_open,
  input  remap_table_t         table_view,

  // REQUESTER
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [2:0]           req_op,
  input  logic [ADDR_BITS-1:4] req_addr,
  input  logic [2:0]           req_class,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [DATA_BITS-1:0] req_wdata,
  input  logic [STRB_BITS-1:0] req_wstrb,

  // RESPONSE
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [ID_BITS-1:0]   rsp_id,
  output logic [1:0]           rsp_status,
  output logic [DATA_BITS-1:0] rsp_data,

  // SWITCH
  output logic                 head_valid,
  output logic [NUM_SLICES-1:0] head_slice,
  output logic                 head_continues,
  output slice_request_t       head_request,
  input  logic                 head_grant,

  // RETURN
  input  logic                 response_valid,
  input  port_response_t       response
);

  typedef struct packed {
    logic                  follows;
    logic [NUM_SLICES-1:0] slice;
    logic [2:0]            op;
    logic [ID_BITS-1:0]    id;
    logic [2:0]            class_index;
    logic [LINE_BITS-1:0]  line;
    logic [1:0]            beat;
    logic [DATA_BITS-1:0]  wdata;
    logic [STRB_BITS-1:0]  wstrb;
  } port_entry_t;

  localparam int CREDIT_BITS = 4;

  port_entry_t incoming;
  port_entry_t head;
  port_entry_t skid;
  logic        skid_valid;
  logic        accept;
  logic        head_load;
  logic        skid_load;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        granted_last;

  logic [LINE_BITS-1:0]   last_line;
  logic [1:0]             last_beat;
  logic                   last_valid;

  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;
  logic                   release_credit;

  logic                   queue_head_valid;
  port_response_t         queue_head;
  logic [CREDIT_BITS-1:0] queue_count;
  logic                   output_load;

  // INCOMING REQUEST
  assign accept = req_valid & req_ready;

  always_comb begin
    incoming.op = req_op;
    incoming.id = req_id;
    incoming.class_index = req_class;
    incoming.line = req_addr[ADDR_BITS-1:6];
    incoming.beat = req_addr[5:4];
    incoming.wdata = req_wdata;
    incoming.wstrb = req_wstrb;
    incoming.slice = NUM_SLICES'(1) << req_addr[7:6];
    incoming.follows = last_valid && (req_addr[ADDR_BITS-1:6] == last_line) && (req_addr[5:4] == last_beat + 2'd1);
  end

  // Beat order within a line is judged against the previous accepted request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (accept) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_line <= incoming.line;
      last_beat <= incoming.beat;
    end
  end

  // HEAD AND SKID REGISTERS
  // The skid register takes the one request that can arrive after the head loses the switch, since ready is a flop.
  assign head_load = (!head_valid || head_grant) && (skid_valid || accept);
  assign skid_load = head_valid && !head_grant && accept;
  assign head_valid_next = (head_valid && !head_grant) || skid_valid || accept;
  assign skid_valid_next = head_valid && !head_grant && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      granted_last <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      granted_last <= head_grant;
    end
  end

  logic head_clk;
  logic skid_clk;

  slc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  slc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // REMAP
  logic [SET_BITS-1:0] head_set;
  logic [SET_BITS-1:0] head_old_set;

  slc_remap u_remap (
    .table_view  (table_view),
    .class_index (head.class_index),
    .line_bits   (head.line[SET_BITS+1:2]),
    .set         (head_set),
    .old_set     (head_old_set)
  );

  // TO THE SWITCH
  assign head_slice = head.slice;
  assign head_continues = head.follows && granted_last;

  always_comb begin
    head_request.op = head.op;
    head_request.src = 3'(PORT);
    head_request.id = head.id;
    head_request.class_index = head.class_index;
    head_request.line = head.line;
    head_request.beat = head.beat;
    head_request.set = head_set;
    head_request.old_set = head_old_set;
    head_request.wdata = head.wdata;
    head_request.wstrb = head.wstrb;
  end

  // CREDITS AND READY
  // Ready for the next cycle counts this cycle's accept and response handshake.
  assign release_credit = rsp_valid && rsp_ready;

  always_comb begin
    outstanding_next = outstanding;
    if (accept && !release_credit) begin
      outstanding_next = outstanding + CREDIT_BITS'(1);
    end else if (release_credit && !accept) begin
      outstanding_next = outstanding - CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      req_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      req_ready <= ports_open && !skid_valid_next && (outstanding_next < CREDIT_BITS'(RSP_QUEUE_DEPTH));
    end
  end

  // RESPONSE QUEUE
  slc_fifo #(
    .WIDTH      ($bits(port_response_t)),
    .DEPTH      (RSP_QUEUE_DEPTH),
    .COUNT_BITS (CREDIT_BITS)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (response_valid),
    .push_data  (response),
    .pop        (output_load),
    .head_valid (queue_head_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // OUTPUT REGISTER
  assign output_load = queue_head_valid && (!rsp_valid || rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= queue_head_valid || (rsp_valid && !rsp_ready);
    end
  end

  logic output_clk;

  slc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_id <= queue_head.id;
    rsp_status <= queue_head.status;
    rsp_data <= queue_head.data;
  end

  response_has_credit : assert property (@(posedge clk) disable iff (!rst_n) !(response_valid && outstanding == '0));
  queue_within_credits : assert property (@(posedge clk) disable iff (!rst_n) queue_count <= outstanding);

endmodule
