// Requester port with its request queue, remap, credits and in-order response queue.
module slc_port
  import slc_pkg::*;
  import slc_hub_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,       // for the checks alone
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
  output logic                 head_grant,

  // SWITCH STATE
  input  logic [NUM_SLICES-1:0][NUM_SOURCES-1:0] lane_valid,
  input  logic [NUM_SOURCES-1:0]                 lane_continues,
  input  logic [NUM_SLICES-1:0][2:0]             lane_last,
  input  logic [NUM_SLICES-1:0]                  lane_slot,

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

  localparam int CREDIT_BITS   = 4;
  localparam int REQUEST_DEPTH = 3;

  port_entry_t incoming;
  port_entry_t head;
  port_entry_t tail_head;
  logic        accept;
  logic        granted_last;
  logic [1:0]  request_count;
  logic        request_room;
  logic        head_load;
  logic        tail_push;
  logic        tail_pop;
  logic        tail_valid;
  logic [1:0]  tail_count;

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
  logic                   ready_q;
  logic                   valid_q;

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

  // REQUEST QUEUE
  // The head is a register of its own, so the switch sees the oldest request
  // straight from a flop. It loads from the tail, or from the requester when
  // the tail is empty, and that choice never waits for the grant. Only the
  // head's clock enable and the tail's pointers do. Ready looks at the count
  // alone and assumes no grant.
  assign head_load = !head_valid || head_grant;
  assign tail_push = accept && (tail_valid || !head_load);
  assign tail_pop = head_grant && tail_valid;

  slc_fifo #(
    .WIDTH      ($bits(port_entry_t)),
    .DEPTH      (REQUEST_DEPTH - 1),
    .COUNT_BITS (2)
  ) u_request_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (tail_push),
    .push_data  (incoming),
    .pop        (tail_pop),
    .head_valid (tail_valid),
    .head_data  (tail_head),
    .count      (tail_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_grant) || tail_valid || accept;
    end
  end

  logic head_clk;

  slc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load && (tail_valid || accept)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head <= tail_head;
    end else begin
      head <= incoming;
    end
  end

  assign request_count = 2'(head_valid) + tail_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_last <= 1'b0;
    end else begin
      granted_last <= head_grant;
    end
  end

  // OWN GRANT
  // The port repeats the arbitration of every switch on the same inputs, since
  // the switch's grant would cross the hub twice in one cycle. The top checks
  // that both always agree.
  function automatic logic [NUM_SOURCES-1:0] pick(input logic [NUM_SOURCES-1:0] requests, input logic [2:0] after);
    logic [NUM_SOURCES-1:0] chosen;
    logic                   found;
    logic [3:0]             index;
    chosen = '0;
    found = 1'b0;
    for (int k = 1; k <= NUM_SOURCES; k++) begin
      index = 4'(after) + 4'(k);
      if (index >= 4'(NUM_SOURCES)) begin
        index = index - 4'(NUM_SOURCES);
      end
      if (!found && requests[index[2:0]]) begin
        chosen[index[2:0]] = 1'b1;
        found = 1'b1;
      end
    end
    return chosen;
  endfunction

  logic [NUM_SLICES-1:0] lane_wins;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_lane
    logic [NUM_SOURCES-1:0] claims;
    logic [NUM_SOURCES-1:0] grant;

    assign claims = lane_valid[s] & lane_continues;

    always_comb begin
      if (lane_slot[s]) begin
        grant = '0;
      end else if (|claims) begin
        grant = pick(claims, lane_last[s]);
      end else begin
        grant = pick(lane_valid[s], lane_last[s]);
      end
    end

    assign lane_wins[s] = grant[PORT];
  end

  assign head_grant = |lane_wins;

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

  // Without a grant in this cycle or the next, the queue must still have room
  // for the request that the next cycle may accept.
  assign request_room = (3'(request_count) + 3'(accept)) < 3'(REQUEST_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ready_q <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready_q <= ports_open && request_room && (outstanding_next < CREDIT_BITS'(RSP_QUEUE_DEPTH));
    end
  end

  // The reset asserts asynchronously and the flop clears only at the next
  // edge, so the handshake outputs are gated with the reset as well.
  assign req_ready = ready_q & rst_n;

  // RESPONSE QUEUE
  slc_fifo #(
    .WIDTH      ($bits(port_response_t)),
    .DEPTH      (RSP_QUEUE_DEPTH),
    .COUNT_BITS (CREDIT_BITS)
  ) u_response_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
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
      valid_q <= 1'b0;
    end else begin
      valid_q <= queue_head_valid || (rsp_valid && !rsp_ready);
    end
  end

  assign rsp_valid = valid_q & rst_n;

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

  tail_behind_head : assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(tail_valid && !head_valid));
  response_has_credit : assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(response_valid && outstanding == '0));
  queue_within_credits : assert property (@(posedge clk) disable iff (!rst_n || test_mode) queue_count <= outstanding);

endmodule
