// Writeback and migration buffer of 32 lines, eight for each slice.
module slc_wbuf
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,         // for the checks alone
  input  remap_table_t                         table_view,

  // WRITEBACK CHAIN
  input  logic                                 chain_valid,
  input  writeback_beat_t                      chain_beat,

  // INSTALL REQUESTS
  output logic                                 install_valid,
  output logic [NUM_SLICES-1:0]                install_slice,
  output slice_request_t                       install_request,
  input  logic                                 install_grant,     // registered, for the head offered a cycle earlier

  // INSTALL RESPONSES
  input  logic                                 response_valid,
  input  logic [1:0]                           response_status,

  // AXI WRITER
  output logic                                 aw_push,
  output logic [4:0]                           aw_id,
  output logic [LINE_BITS-1:0]                 aw_line,
  input  logic [1:0]                           aw_count,
  output logic                                 w_push,
  output logic [DATA_BITS-1:0]                 w_data,
  output logic                                 w_last,
  input  logic [1:0]                           w_count,
  input  logic                                 b_valid,
  input  logic [4:0]                           b_id,

  // CREDITS AND COMPLETIONS
  output logic [NUM_SLICES-1:0]                credit,
  output logic [NUM_SLICES-1:0]                done_valid,
  output logic [NUM_SLICES-1:0][ENTRY_BITS-1:0] done_entry
);

  localparam int SLOT_BITS     = 5;
  localparam int ROW_BITS      = 7;
  localparam int AW_DEPTH      = 2;
  localparam int W_DEPTH       = 3;
  localparam int INSTALL_DEPTH = 2;
  localparam int RETURN_STAGES = SLICE_LATENCY + 3;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_INSTALL,
    SLOT_WRITE,
    SLOT_WAIT_B,
    SLOT_RELEASE
  } slot_state_t;

  typedef struct packed {
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            beat;
    logic                  dirty;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0]            class_index;
    logic [LINE_BITS-1:0]  line;
    logic [DATA_BITS-1:0]  data;
    logic [CHECK_BITS-1:0] check;
  } install_entry_t;

  // Rotating pick over the slots, the lowest candidate above the given slot or else the lowest of all.
  function automatic logic [SLOT_BITS:0] pick_slot(input logic [BUF_LINES-1:0] candidates, input logic [SLOT_BITS-1:0] after);
    logic [BUF_LINES-1:0] above;
    logic [SLOT_BITS:0]   chosen_above;
    logic [SLOT_BITS:0]   chosen_any;
    above = candidates & ~((BUF_LINES'(2) << after) - BUF_LINES'(1));
    chosen_above = '0;
    chosen_any = '0;
    for (int i = BUF_LINES - 1; i >= 0; i--) begin
      if (above[i]) begin
        chosen_above = {1'b1, SLOT_BITS'(i)};
      end
      if (candidates[i]) begin
        chosen_any = {1'b1, SLOT_BITS'(i)};
      end
    end
    return chosen_above[SLOT_BITS] ? chosen_above : chosen_any;
  endfunction

  function automatic logic [1:0] lowest_beat(input logic [BEATS-1:0] beats);
    logic [1:0] beat;
    beat = 2'd0;
    for (int b = BEATS - 1; b >= 0; b--) begin
      if (beats[b]) begin
        beat = 2'(b);
      end
    end
    return beat;
  endfunction

  // SLOT STATE
  slot_state_t           slot_state [BUF_LINES];
  logic [ENTRY_BITS-1:0] slot_entry [BUF_LINES];
  logic                  slot_dirty [BUF_LINES];
  logic [BEATS-1:0]      slot_beats [BUF_LINES];     // beats received, then beats installed
  logic [BEATS-1:0]      slot_inflight [BUF_LINES];
  logic                  slot_refused [BUF_LINES];

  // WRITE SIDE: SLOT LOOKUP
  // Beats of one slice arrive at least eight cycles apart, so the lookup never has to see the staged beat.
  logic [BUF_LINES_PER_SLICE-1:0] slice_match;
  logic [BUF_LINES_PER_SLICE-1:0] slice_free;
  logic [2:0]                     local_slot;
  logic                           slot_found;
  logic [SLOT_BITS-1:0]           write_slot;

  always_comb begin
    for (int j = 0; j < BUF_LINES_PER_SLICE; j++) begin
      slice_match[j] = (slot_state[{chain_beat.slice, 3'(j)}] == SLOT_FILL) && (slot_entry[{chain_beat.slice, 3'(j)}] == chain_beat.entry);
      slice_free[j] = slot_state[{chain_beat.slice, 3'(j)}] == SLOT_FREE;
    end
  end

  always_comb begin
    local_slot = '0;
    slot_found = 1'b0;
    for (int j = BUF_LINES_PER_SLICE - 1; j >= 0; j--) begin
      if (slice_free[j]) begin
        local_slot = 3'(j);
        slot_found = 1'b1;
      end
    end
    for (int j = BUF_LINES_PER_SLICE - 1; j >= 0; j--) begin
      if (slice_match[j]) begin
        local_slot = 3'(j);
        slot_found = 1'b1;
      end
    end
  end

  assign write_slot = {chain_beat.slice, local_slot};

  // WRITE SIDE: STAGING
  logic                  stage_valid;
  logic [SLOT_BITS-1:0]  stage_slot;
  logic [1:0]            stage_beat;
  logic [1:0]            stage_kind;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [2:0]            stage_class;
  logic [LINE_BITS-1:0]  stage_line;
  logic [DATA_BITS-1:0]  stage_data;
  logic [CHECK_BITS-1:0] stage_check;
  logic                  stage_load;

  assign stage_load = chain_valid && slot_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  logic stage_clk;

  slc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot <= write_slot;
    stage_beat <= chain_beat.beat;
    stage_kind <= chain_beat.kind;
    stage_entry <= chain_beat.entry;
    stage_class <= chain_beat.class_index;
    stage_line <= chain_beat.line;
    stage_data <= chain_beat.data;
    stage_check <= chain_beat.check;
  end

  // REGISTER FILES
  // Rows are slot x 4 + beat. The third file holds the check bits and the line state of each beat.
  logic                 read_enable;
  logic [ROW_BITS-1:0]  read_row;
  logic [ROW_BITS-1:0]  write_row;
  logic [63:0]          state_write;
  logic [63:0]          data_low;
  logic [63:0]          data_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          state_read;         // bits 63:53 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_row = {stage_slot, stage_beat};
  assign state_write = {11'd0, stage_class, stage_line, stage_check};

  slc_regfile_128x64 u_data_low (
    .wclk    (clk),
    .rclk    (clk),
    .scan_en (scan_en),
    .wen     (stage_valid),
    .waddr   (write_row),
    .wdata   (stage_data[63:0]),
    .ren     (read_enable),
    .raddr   (read_row),
    .rdata   (data_low)
  );

  slc_regfile_128x64 u_data_high (
    .wclk    (clk),
    .rclk    (clk),
    .scan_en (scan_en),
    .wen     (stage_valid),
    .waddr   (write_row),
    .wdata   (stage_data[127:64]),
    .ren     (read_enable),
    .raddr   (read_row),
    .rdata   (data_high)
  );

  slc_regfile_128x64 u_line_state (
    .wclk    (clk),
    .rclk    (clk),
    .scan_en (scan_en),
    .wen     (stage_valid),
    .waddr   (write_row),
    .wdata   (state_write),
    .ren     (read_enable),
    .raddr   (read_row),
    .rdata   (state_read)
  );

  logic [LINE_BITS-1:0]  read_line;
  logic [2:0]            read_class;
  logic [CHECK_BITS-1:0] read_check;

  assign read_check = state_read[15:0];
  assign read_line = state_read[49:16];
  assign read_class = state_read[52:50];

  // AXI WRITE STREAM
  logic                 w_active;
  logic [SLOT_BITS-1:0] w_slot;
  logic [1:0]           w_beat;
  logic                 w_start;
  logic [SLOT_BITS:0]   w_pick;
  logic [BUF_LINES-1:0] write_ready;
  logic                 w_wants;
  logic                 w_issue;

  always_comb begin
    for (int i = 0; i < BUF_LINES; i++) begin
      write_ready[i] = slot_state[i] == SLOT_WRITE;
    end
  end

  // The next burst is picked a cycle ahead, so that the 32-slot pick ends in
  // a register. A picked slot stays in SLOT_WRITE until its burst starts, and
  // no burst starts in the cycle after another, so the pick is never stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_pick <= '0;
    end else begin
      w_pick <= pick_slot(write_ready, w_slot);
    end
  end

  assign w_start = !w_active && w_pick[SLOT_BITS];

  // Reads land one cycle after the issue and push a queue one cycle later, so a read in flight counts as an entry.
  logic                 land_valid;
  logic                 land_write;
  logic [SLOT_BITS-1:0] land_slot;
  logic [1:0]           land_beat;

  assign w_wants = w_active
                && ((3'(w_count) + 3'(land_valid && land_write)) <= 3'(W_DEPTH - 1))
                && ((w_beat != 2'd0) || ((3'(aw_count) + 3'(land_valid && land_write && land_beat == 2'd0)) <= 3'(AW_DEPTH - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_slot <= '0;
      w_beat <= '0;
    end else if (w_start) begin
      w_active <= 1'b1;
      w_slot <= w_pick[SLOT_BITS-1:0];
      w_beat <= '0;
    end else if (w_issue) begin
      w_beat <= w_beat + 2'd1;
      if (w_beat == 2'd3) begin
        w_active <= 1'b0;
      end
    end
  end

  // INSTALL STREAM
  logic [BUF_LINES-1:0] install_ready;
  logic [SLOT_BITS-1:0] install_slot;
  logic [BEATS-1:0]     install_need;
  logic [1:0]           install_beat;
  logic                 install_wants;
  logic                 install_issue;
  logic                 install_turn;
  logic [SLOT_BITS:0]   install_pick;
  logic                 install_head_valid;
  logic [1:0]           install_count;

  always_comb begin
    for (int i = 0; i < BUF_LINES; i++) begin
      install_ready[i] = (slot_state[i] == SLOT_INSTALL) && !slot_refused[i] && ((slot_beats[i] | slot_inflight[i]) != 4'b1111);
    end
  end

  assign install_need = ~(slot_beats[install_slot] | slot_inflight[install_slot]);
  assign install_beat = lowest_beat(install_need);
  assign install_wants = install_ready[install_slot]
                      && ((3'(install_count) + 3'(land_valid && !land_write)) <= 3'(INSTALL_DEPTH - 1));

  // The slot to install is chosen a cycle ahead, so that the read address comes from registers.
  // The pick always leaves out the current slot. It is taken only when that slot is not ready or
  // has just issued its last beat, and either way the slot must not be picked again, so the pick
  // does not wait for this cycle's read port decision.
  assign install_pick = pick_slot(install_ready & ~(BUF_LINES'(1) << install_slot), install_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_slot <= '0;
    end else if (!install_ready[install_slot] || (install_issue && ((install_need & ~(4'b0001 << install_beat)) == 4'b0000))) begin
      if (install_pick[SLOT_BITS]) begin
        install_slot <= install_pick[SLOT_BITS-1:0];
      end
    end
  end

  // READ PORT
  // A burst keeps the port for its last three beats, and otherwise the streams take turns when both want it.
  always_comb begin
    w_issue = 1'b0;
    install_issue = 1'b0;
    if (w_wants && (w_beat != 2'd0 || !install_wants || !install_turn)) begin
      w_issue = 1'b1;
    end else if (install_wants) begin
      install_issue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_turn <= 1'b0;
    end else if (install_issue) begin
      install_turn <= 1'b0;
    end else if (install_wants) begin
      install_turn <= 1'b1;
    end
  end

  assign read_enable = w_issue || install_issue;
  assign read_row = w_issue ? {w_slot, w_beat} : {install_slot, install_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    land_write <= w_issue;
    land_slot <= w_issue ? w_slot : install_slot;
    land_beat <= w_issue ? w_beat : install_beat;
  end

  // AXI QUEUE PUSHES
  assign w_push = land_valid && land_write;
  assign w_data = {data_high, data_low};
  assign w_last = land_beat == 2'd3;
  assign aw_push = w_push && (land_beat == 2'd0);
  assign aw_id = land_slot;
  assign aw_line = read_line;

  // INSTALL QUEUE
  install_entry_t install_in;
  install_entry_t install_head;
  logic           install_push;

  assign install_push = land_valid && !land_write;

  always_comb begin
    install_in.slot = land_slot;
    install_in.beat = land_beat;
    install_in.dirty = slot_dirty[land_slot];
    install_in.entry = slot_entry[land_slot];
    install_in.class_index = read_class;
    install_in.line = read_line;
    install_in.data = {data_high, data_low};
    install_in.check = read_check;
  end

  slc_fifo #(
    .WIDTH      ($bits(install_entry_t)),
    .DEPTH      (INSTALL_DEPTH),
    .COUNT_BITS (2)
  ) u_install_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .push       (install_push),
    .push_data  (install_in),
    .pop        (install_grant),
    .head_valid (install_head_valid),
    .head_data  (install_head),
    .count      (install_count)
  );

  logic [SET_BITS-1:0] install_set;
  logic [SET_BITS-1:0] install_old_set;

  slc_remap u_remap (
    .table_view  (table_view),
    .class_index (install_head.class_index),
    .line_bits   (install_head.line[SET_BITS+1:2]),
    .set         (install_set),
    .old_set     (install_old_set)
  );

  assign install_valid = install_head_valid;
  assign install_slice = NUM_SLICES'(1) << install_head.line[1:0];

  always_comb begin
    install_request.op = OP_INSTALL;
    install_request.src = SRC_BUFFER;
    install_request.id = {1'b0, install_head.dirty, install_head.entry};
    install_request.class_index = install_head.class_index;
    install_request.line = install_head.line;
    install_request.beat = install_head.beat;
    install_request.set = install_set;
    install_request.old_set = install_old_set;
    install_request.wdata = install_head.data;
    install_request.wstrb = install_head.check;
  end

  // RETURN TAGS
  // Install responses carry no beat number, so each grant is delayed to meet its response.
  // The stages are the grant register in the top, the switch, crossing and return
  // registers, the slice and the response register in slc_rsp_return.
  logic                 return_valid [RETURN_STAGES];
  logic [SLOT_BITS-1:0] return_slot [RETURN_STAGES];
  logic [1:0]           return_beat [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < RETURN_STAGES; k++) begin
        return_valid[k] <= 1'b0;
      end
    end else begin
      return_valid[0] <= install_grant && install_head_valid;
      for (int k = 1; k < RETURN_STAGES; k++) begin
        return_valid[k] <= return_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_slot[0] <= install_head.slot;
    return_beat[0] <= install_head.beat;
    for (int k = 1; k < RETURN_STAGES; k++) begin
      return_slot[k] <= return_slot[k-1];
      return_beat[k] <= return_beat[k-1];
    end
  end

  logic                 returned_valid;
  logic [SLOT_BITS-1:0] returned_slot;
  logic [1:0]           returned_beat;

  assign returned_valid = return_valid[RETURN_STAGES-1];
  assign returned_slot = return_slot[RETURN_STAGES-1];
  assign returned_beat = return_beat[RETURN_STAGES-1];

  // RELEASE PICK
  logic [NUM_SLICES-1:0] release_valid;
  logic [2:0]            release_local [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_release
    always_comb begin
      release_valid[s] = 1'b0;
      release_local[s] = '0;
      for (int j = BUF_LINES_PER_SLICE - 1; j >= 0; j--) begin
        if (slot_state[s * BUF_LINES_PER_SLICE + j] == SLOT_RELEASE) begin
          release_valid[s] = 1'b1;
          release_local[s] = 3'(j);
        end
      end
    end

    always_ff @(posedge clk) begin
      done_entry[s] <= slot_entry[{2'(s), release_local[s]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      done_valid <= '0;
    end else begin
      credit <= release_valid;
      done_valid <= release_valid;
    end
  end

  // SLOT UPDATE
  for (genvar i = 0; i < BUF_LINES; i++) begin : g_slot
    slot_state_t           state;
    logic [ENTRY_BITS-1:0] entry;
    logic                  dirty;
    logic                  writeback;
    logic [BEATS-1:0]      beats;
    logic [BEATS-1:0]      inflight;
    logic                  refused;
    logic                  staged;
    logic                  issued;
    logic                  answered;
    logic [BEATS-1:0]      staged_beat;
    logic [BEATS-1:0]      issued_beat;
    logic [BEATS-1:0]      answered_beat;
    logic [BEATS-1:0]      beats_next;
    logic [BEATS-1:0]      inflight_next;
    logic                  refused_next;
    logic                  picked;
    logic                  written;
    logic                  released;

    assign slot_state[i] = state;
    assign slot_entry[i] = entry;
    assign slot_dirty[i] = dirty;
    assign slot_beats[i] = beats;
    assign slot_inflight[i] = inflight;
    assign slot_refused[i] = refused;

    assign staged = stage_valid && (stage_slot == SLOT_BITS'(i));
    assign issued = install_issue && (install_slot == SLOT_BITS'(i));
    assign answered = returned_valid && (returned_slot == SLOT_BITS'(i));
    assign staged_beat = BEATS'(1) << stage_beat;
    assign issued_beat = BEATS'(issued) << install_beat;
    assign answered_beat = BEATS'(answered) << returned_beat;
    assign picked = w_start && (w_pick[SLOT_BITS-1:0] == SLOT_BITS'(i));
    assign written = b_valid && (b_id == SLOT_BITS'(i));
    assign released = release_valid[i / BUF_LINES_PER_SLICE] && (release_local[i / BUF_LINES_PER_SLICE] == 3'(i % BUF_LINES_PER_SLICE));

    always_comb begin
      beats_next = beats;
      if (answered && response_status == ST_OK) begin
        beats_next = beats_next | answered_beat;
      end
      inflight_next = (inflight & ~answered_beat) | issued_beat;
      refused_next = refused || (answered && response_status == ST_MISS);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_FREE;
      end else begin
        case (state)
          SLOT_FREE: begin
            if (staged) begin
              state <= SLOT_FILL;
              beats <= staged_beat;
              entry <= stage_entry;
              dirty <= stage_kind == WB_MIGRATE_DIRTY;
              writeback <= stage_kind == WB_WRITEBACK;
            end
          end
          SLOT_FILL: begin
            if (staged) begin
              beats <= beats | staged_beat;
              if ((beats | staged_beat) == 4'b1111) begin
                if (writeback) begin
                  state <= SLOT_WRITE;
                end else begin
                  state <= SLOT_INSTALL;
                end
                beats <= '0;
                inflight <= '0;
                refused <= 1'b0;
              end
            end
          end
          SLOT_INSTALL: begin
            beats <= beats_next;
            inflight <= inflight_next;
            refused <= refused_next;
            // A refused line waits for every beat still in flight before it moves on.
            if (refused_next && inflight_next == '0 && dirty) begin
              state <= SLOT_WRITE;
            end else if (refused_next && inflight_next == '0) begin
              state <= SLOT_RELEASE;
            end else if (!refused_next && beats_next == 4'b1111) begin
              state <= SLOT_RELEASE;
            end
          end
          SLOT_WRITE: begin
            if (picked) begin
              state <= SLOT_WAIT_B;
            end
          end
          SLOT_WAIT_B: begin
            if (written) begin
              state <= SLOT_RELEASE;
            end
          end
          SLOT_RELEASE: begin
            if (released) begin
              state <= SLOT_FREE;
            end
          end
          default: begin
            state <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // CHECKS
  no_lost_beat : assert property (@(posedge clk) disable iff (!rst_n || test_mode) !(chain_valid && !slot_found));
  response_on_time : assert property (@(posedge clk) disable iff (!rst_n || test_mode) response_valid == returned_valid);
  write_pick_ready : assert property (@(posedge clk) disable iff (!rst_n || test_mode) !w_start || write_ready[w_pick[SLOT_BITS-1:0]]);

endmodule
