// Slice input register, operation decode, set choice and maintenance-slot arbitration.
module slc_slice_in
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // REQUEST FROM THE SWITCH
  input  logic                   sreq_valid,
  input  logic [2:0]             sreq_op,
  input  logic [2:0]             sreq_src,
  input  logic [ID_BITS-1:0]     sreq_id,
  input  logic [2:0]             sreq_class,
  input  logic [LINE_BITS-1:0]   sreq_line,
  input  logic [1:0]             sreq_beat,
  input  logic [SET_BITS-1:0]    sreq_set,
  input  logic [SET_BITS-1:0]    sreq_old_set,
  input  logic [DATA_BITS-1:0]   sreq_wdata,
  input  logic [STRB_BITS-1:0]   sreq_wstrb,
  input  logic                   maint_slot,
  output logic                   maint_req,

  // SLICE STATE
  input  logic                   init_done,
  input  logic                   walk_active,
  input  logic [2:0]             walk_class,
  input  logic [SET_BITS-1:0]    walk_set,

  // MAINTENANCE WORK
  input  logic                   scrub_ready,
  input  logic [SET_BITS-1:0]    scrub_set,
  input  logic                   readout_ready,
  input  logic [ENTRY_BITS-1:0]  readout_entry,
  input  logic [1:0]             readout_beat,
  input  logic [SET_BITS-1:0]    readout_set,
  input  logic [WAY_BITS-1:0]    readout_way,
  input  logic                   take_ready,

  // PORT REFUSALS (stage 2)
  input  logic                   refused_valid,
  input  logic [LINE_BITS-1:0]   refused_line,
  input  logic [1:0]             refused_beat,
  input  logic                   s2_holds_ports,

  // STAGE 0
  output logic                   s0_valid,
  output logic                   s0_request,
  output logic                   s0_read,
  output logic                   s0_write,
  output logic                   s0_fill,
  output logic                   s0_install,
  output logic                   s0_bad,
  output logic                   s0_take,
  output logic                   s0_readout,
  output logic                   s0_scrub,
  output logic                   s0_init_retry,
  output logic                   s0_outranks_two,
  output logic                   s0_outranks_one,
  output logic                   s0_walk_retry,
  output logic                   s0_tag_read,
  output logic [SET_BITS-1:0]    s0_set,
  output logic [LINE_BITS-1:0]   s0_line,
  output logic [2:0]             s0_class,
  output logic [2:0]             s0_src,
  output logic [ID_BITS-1:0]     s0_id,
  output logic [1:0]             s0_beat,
  output logic [ENTRY_BITS-1:0]  s0_entry,
  output logic [WAY_BITS-1:0]    s0_way,
  output logic [DATA_BITS-1:0]   s0_wdata,
  output logic [STRB_BITS-1:0]   s0_wstrb
);

  // INPUT REGISTER
  logic                   in_valid;
  logic                   in_maint;
  logic [2:0]             in_op;
  logic [2:0]             in_src;
  logic [ID_BITS-1:0]     in_id;
  logic [2:0]             in_class;
  logic [LINE_BITS-1:0]   in_line;
  logic [1:0]             in_beat;
  logic [SET_BITS-1:0]    in_set;
  logic [SET_BITS-1:0]    in_old_set;
  logic [DATA_BITS-1:0]   in_wdata;
  logic [STRB_BITS-1:0]   in_wstrb;
  logic                   input_clk;

  // MAINTENANCE CANDIDATE
  logic                   pick_scrub;
  logic                   pick_readout;
  logic                   pick_take;
  logic                   pick_any;
  logic                   maint_busy;
  logic                   maint_stage1;
  logic                   maint_stage2;
  logic                   op_scrub;
  logic                   op_readout;
  logic                   op_take;
  logic [ENTRY_BITS-1:0]  op_entry;
  logic [1:0]             op_beat;
  logic [SET_BITS-1:0]    op_set;
  logic [WAY_BITS-1:0]    op_way;

  // WAITING REQUESTS
  localparam int RECORDS      = NUM_PORTS + 2;    // ports, buffer, maintenance
  localparam int MAINT_RECORD = NUM_PORTS + 1;
  localparam int POOL         = 17;               // entries shared by the ports and the buffer
  localparam int SLOT_BITS    = $clog2(POOL);
  localparam int SPARE_AGE    = POOL - 6;         // youngest entry that the pool may drop
  localparam int AGE_BITS     = 7;

  logic [RECORDS-1:0]     armed_before [RECORDS]; // [i][j]: record i was armed before record j
  logic [RECORDS-1:0]     arrived;                // the record's request is back
  logic [RECORDS-1:0]     fresh;                  // the source has a new record
  logic [RECORDS-1:0]     over_two;
  logic [RECORDS-1:0]     over_one;
  logic                   maint_start;
  logic [2:0]             s0_source;
  logic                   s0_holder;
  logic                   s0_exposed;
  logic                   s0_tracked;             // the request holds an entry
  logic [SLOT_BITS-1:0]   s0_slot;
  logic                   s1_holder;
  logic                   s1_exposed;
  logic                   s1_tracked;
  logic [SLOT_BITS-1:0]   s1_slot;
  logic [2:0]             s1_source;
  logic                   s2_tracked;
  logic [SLOT_BITS-1:0]   s2_slot;
  logic [2:0]             s2_source;

  // ENTRY POOL
  logic [POOL-1:0]        held;
  logic [POOL-1:0]        waiting;                // held, and its request not yet back
  logic [POOL-1:0]        spare;                  // lowest free entry
  logic [POOL-1:0]        head;                   // first entry of its source, the record
  logic [POOL-1:0]        match;
  logic [POOL-1:0]        head_match;
  logic [POOL-1:0]        back;
  logic [POOL-1:0]        pass;
  logic [POOL-1:0]        take;
  logic [POOL-1:0]        expired;
  logic [POOL-1:0]        droppable;
  logic [POOL-1:0]        drop;
  logic [POOL-1:0]        ends;
  logic [POOL-1:0]        stays;
  logic [POOL-1:0]        same_source;            // held by the source of the stage 2 slot
  logic [POOL-1:0]        ahead_of [POOL];        // [e][i]: entry i is ahead of entry e in their source's queue
  logic [POOL-1:0]        of_source [MAINT_RECORD];
  logic [2:0]             entry_source [POOL];
  logic [AGE_BITS-1:0]    entry_age [POOL];
  logic                   s2_pooled;              // stage 2 slot of a port or the buffer
  logic                   s2_refused;
  logic                   low_on_entries;
  logic [SLOT_BITS-1:0]   back_slot;

  // MAINTENANCE RECORD
  logic                   maint_held;
  logic                   maint_armed;
  logic                   maint_refused;
  logic                   maint_pass;
  logic                   maint_expired;
  logic [AGE_BITS-1:0]    maint_age;
  // DECODE
  logic                   from_port;
  logic                   migrating;
  logic                   use_old_set;
  logic                   old_set_walked;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sreq_valid;
    end
  end

  slc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (sreq_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_op      <= sreq_op;
    in_src     <= sreq_src;
    in_id      <= sreq_id;
    in_class   <= sreq_class;
    in_line    <= sreq_line;
    in_beat    <= sreq_beat;
    in_set     <= sreq_set;
    in_old_set <= sreq_old_set;
    in_wdata   <= sreq_wdata;
    in_wstrb   <= sreq_wstrb;
  end

  // WAITING REQUESTS
  // The ports and the buffer share one pool of entries. A request refused for
  // a macro port takes the lowest free entry, and the entries of one source
  // queue in the order they were taken, the first being the source's record.
  assign s2_pooled  = s2_source < 3'(MAINT_RECORD);
  assign s2_refused = refused_valid & s2_pooled;

  // The pool keeps one entry free. When it is down to one, the lowest entry
  // that was refused at least SPARE_AGE cycles ago and is not back now is
  // dropped. A request sent again at once is back sooner, so no entry of a
  // requester that keeps its resends prompt is ever dropped.
  assign spare          = ~held & (held + 1'b1);
  assign low_on_entries = ~|(~held & ~spare);
  assign drop           = low_on_entries ? (droppable & (~droppable + 1'b1)) : '0;
  assign ends           = (pass & {POOL{~s2_refused}}) | expired | drop;
  assign stays          = held & ~expired & ~drop;

  for (genvar e = 0; e < POOL; e++) begin : g_entry
    logic [2:0]           source;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           beat;
    logic                 entry_clk;

    assign entry_source[e] = source;
    assign same_source[e] = held[e] & (entry_source[e] == s2_source);
    assign head[e]        = held[e] & ~|(held & ahead_of[e]);
    assign match[e]       = sreq_valid & waiting[e] & (sreq_src == entry_source[e])
                          & (sreq_line == line) & (sreq_beat == beat);
    assign pass[e]        = s2_tracked & s2_pooled & (s2_slot == SLOT_BITS'(e));
    assign take[e]        = s2_refused & ~s2_tracked & spare[e];
    assign expired[e]     = waiting[e] & (entry_age[e] == '1) & ~match[e];
    assign droppable[e]   = waiting[e] & (entry_age[e] >= AGE_BITS'(SPARE_AGE)) & ~match[e];

    always_ff @(posedge clk) begin
      if (reset) begin
        held[e]    <= 1'b0;
        waiting[e] <= 1'b0;
      end else if (take[e] | (pass[e] & s2_refused)) begin
        held[e]    <= 1'b1;
        waiting[e] <= 1'b1;
      end else if (ends[e]) begin
        held[e]    <= 1'b0;
        waiting[e] <= 1'b0;
      end else if (back[e]) begin
        waiting[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (spare[e] | pass[e]) begin
        entry_age[e] <= '0;
      end else if (held[e]) begin
        entry_age[e] <= entry_age[e] + 1'b1;
      end
    end

    // The spare entry loads every stage 2 slot of a port or the buffer, so
    // that the gate's enable comes from registers and not from the refusal.
    slc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (spare[e] & s2_pooled),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source <= s2_source;
      line   <= refused_line;
      beat   <= refused_beat;
    end

    // QUEUE ORDER
    // An entry taken now is behind every held entry of its source and ahead
    // of none.
    for (genvar i = 0; i < POOL; i++) begin : g_ahead
      if (i == e) begin : g_self
        always_ff @(posedge clk) begin
          ahead_of[e][i] <= 1'b0;
        end
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (spare[e]) begin
            ahead_of[e][i] <= same_source[i];
          end else if (spare[i]) begin
            ahead_of[e][i] <= 1'b0;
          end
        end
      end
    end
  end

  // Two entries of one line and beat come back in queue order, so the record
  // is taken first and then the lowest of the rest.
  assign head_match = match & head;
  assign back       = |head_match ? head_match : (match & (~match + 1'b1));

  always_comb begin
    back_slot = '0;
    for (int e = 0; e < POOL; e++) begin
      if (back[e]) begin
        back_slot = back_slot | SLOT_BITS'(e);
      end
    end
  end

  // RECORDS
  // A source has a new record when a refusal takes an entry while the source
  // holds none, or when its record ends and another entry of it is held.
  // Either case is worked out for both outcomes of the refusal, which comes
  // late, and the refusal only selects.
  for (genvar r = 0; r < MAINT_RECORD; r++) begin : g_record
    logic at_stage2;
    logic others;
    logic head_ends;
    logic fresh_if_refused;
    logic fresh_if_served;

    for (genvar e = 0; e < POOL; e++) begin : g_source
      assign of_source[r][e] = entry_source[e] == 3'(r);
    end

    assign at_stage2        = s2_source == 3'(r);
    assign others           = |(held & ~head & of_source[r]);
    assign head_ends        = |(head & of_source[r] & (expired | drop));
    assign fresh_if_refused = (at_stage2 & ~s2_tracked & ~|(stays & of_source[r])) | (head_ends & others);
    assign fresh_if_served  = (|(pass & head & of_source[r]) | head_ends) & others;
    assign fresh[r]         = (refused_valid & at_stage2) ? fresh_if_refused : fresh_if_served;
    assign arrived[r]       = |(back & head & of_source[r]);
  end

  // The maintenance record stands for whichever operation takes the next slot.
  assign maint_refused         = refused_valid & (s2_source == 3'(MAINT_RECORD));
  assign maint_pass            = s2_tracked & (s2_source == 3'(MAINT_RECORD));
  assign maint_expired         = maint_armed & (maint_age == '1) & ~arrived[MAINT_RECORD];
  assign arrived[MAINT_RECORD] = maint_start & maint_armed;
  assign fresh[MAINT_RECORD]   = maint_refused & ~maint_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_held  <= 1'b0;
      maint_armed <= 1'b0;
    end else if (maint_refused) begin
      maint_held  <= 1'b1;
      maint_armed <= 1'b1;
    end else if (maint_pass | maint_expired) begin
      maint_held  <= 1'b0;
      maint_armed <= 1'b0;
    end else if (arrived[MAINT_RECORD]) begin
      maint_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_refused) begin
      maint_age <= '0;
    end else if (maint_armed) begin
      maint_age <= maint_age + 1'b1;
    end
  end
  // ARMING ORDER
  // One bit per pair of records, set when the later of the two is armed anew.
  // Arming again in place leaves it.
  for (genvar i = 0; i < RECORDS; i++) begin : g_order
    assign armed_before[i][i] = 1'b0;

    for (genvar j = i + 1; j < RECORDS; j++) begin : g_pair
      logic i_first;

      always_ff @(posedge clk) begin
        if (fresh[j]) begin
          i_first <= 1'b1;
        end else if (fresh[i]) begin
          i_first <= 1'b0;
        end
      end

      assign armed_before[i][j] = i_first;
      assign armed_before[j][i] = ~i_first;
    end
  end

  // RANK
  // An arriving record outranks a slot ahead of it that holds no record, that
  // holds a younger one, or that held on to a record but lost its own ports
  // to an older one. Both comparisons are registered here for stage 0.
  assign s0_source  = in_maint ? 3'(MAINT_RECORD) : in_src;
  assign s0_exposed = s0_holder & ~s0_outranks_two & s2_holds_ports;

  for (genvar r = 0; r < RECORDS; r++) begin : g_rank
    assign over_two[r] = ~s1_holder | s1_exposed | armed_before[r][s1_source];
    assign over_one[r] = ~s0_holder | s0_exposed | armed_before[r][s0_source];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s0_holder       <= 1'b0;
      s0_outranks_two <= 1'b0;
      s0_outranks_one <= 1'b0;
      s0_tracked      <= 1'b0;
      s1_holder       <= 1'b0;
      s1_exposed      <= 1'b0;
      s1_tracked      <= 1'b0;
      s2_tracked      <= 1'b0;
    end else begin
      s0_holder       <= |arrived;
      s0_outranks_two <= |(arrived & over_two);
      s0_outranks_one <= |(arrived & over_one);
      s0_tracked      <= |back | arrived[MAINT_RECORD];
      s1_holder       <= s0_holder;
      s1_exposed      <= s0_exposed;
      s1_tracked      <= s0_tracked;
      s2_tracked      <= s1_tracked;
    end
  end

  always_ff @(posedge clk) begin
    s0_slot        <= back_slot;
    s1_slot        <= s0_slot;
    s1_source      <= s0_source;
    s2_slot        <= s1_slot;
    s2_source      <= s1_source;
  end

  // MAINTENANCE ARBITRATION
  // One maintenance operation is in flight at a time, from the slot until it
  // commits two cycles later, so every choice sees the result of the last one.
  assign maint_busy   = in_maint | maint_stage1 | maint_stage2;
  assign pick_scrub   = scrub_ready;
  assign pick_readout = ~scrub_ready & readout_ready;
  assign pick_take    = ~scrub_ready & ~readout_ready & take_ready;
  assign pick_any     = pick_scrub | pick_readout | pick_take;
  assign maint_start  = maint_slot & ~sreq_valid & pick_any & ~maint_busy & init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_maint     <= 1'b0;
      maint_stage1 <= 1'b0;
      maint_stage2 <= 1'b0;
      maint_req    <= 1'b0;
    end else begin
      in_maint     <= maint_start;
      maint_stage1 <= in_maint;
      maint_stage2 <= maint_stage1;
      maint_req    <= ~init_done | scrub_ready | readout_ready | take_ready;
    end
  end

  always_ff @(posedge clk) begin
    op_scrub   <= pick_scrub;
    op_readout <= pick_readout;
    op_take    <= pick_take;
    op_entry   <= readout_entry;
    op_beat    <= readout_beat;
    op_way     <= readout_way;
    if (pick_scrub) begin
      op_set <= scrub_set;
    end else begin
      op_set <= readout_set;
    end
  end

  // REQUEST DECODE
  assign from_port  = ~in_src[2];
  assign s0_request = in_valid;
  assign s0_read    = in_valid & init_done & from_port & (in_op == OP_READ);
  assign s0_write   = in_valid & init_done & from_port & (in_op == OP_WRITE);
  assign s0_fill    = in_valid & init_done & from_port & (in_op == OP_FILL);
  assign s0_install = in_valid & init_done & (in_src == SRC_BUFFER) & (in_op == OP_INSTALL);
  assign s0_bad     = in_valid & init_done & ~s0_read & ~s0_write & ~s0_fill & ~s0_install;
  assign s0_init_retry = in_valid & ~init_done;

  assign s0_take    = in_maint & op_take;
  assign s0_readout = in_maint & op_readout;
  assign s0_scrub   = in_maint & op_scrub;
  assign s0_valid   = in_valid | in_maint;

  // SET CHOICE
  // Sets of the migrating class are walked in increasing order: a set below
  // the walker's is released, so the new entry's set applies, and a set above
  // it still holds the class's lines under the old entry.
  assign migrating      = walk_active & (in_class == walk_class) & (s0_read | s0_write | s0_fill);
  assign old_set_walked = in_old_set == walk_set;
  assign use_old_set    = migrating & (in_old_set > walk_set);
  assign s0_walk_retry  = migrating & old_set_walked;

  always_comb begin
    if (in_maint) begin
      if (op_take) begin
        s0_set = walk_set;
      end else begin
        s0_set = op_set;
      end
    end else if (use_old_set) begin
      s0_set = in_old_set;
    end else begin
      s0_set = in_set;
    end
  end

  assign s0_tag_read = s0_read | s0_write | s0_fill | s0_install | s0_take | s0_scrub;

  // OPERANDS
  assign s0_line  = in_line;
  assign s0_class = in_maint ? walk_class : in_class;
  assign s0_src   = in_src;
  assign s0_id    = in_id;
  assign s0_beat  = s0_readout ? op_beat : (in_maint ? 2'd0 : in_beat);
  assign s0_entry = op_entry;
  assign s0_way   = op_way;
  assign s0_wdata = in_wdata;
  assign s0_wstrb = in_wstrb;

endmodule
