// Slice stages 1 and 2: tag compare, class check, victim choice and the commit of every operation.
module slc_lookup
  import slc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // STAGE 0
  input  logic                         s0_valid,
  input  logic                         s0_request,
  input  logic                         s0_read,
  input  logic                         s0_write,
  input  logic                         s0_fill,
  input  logic                         s0_install,
  input  logic                         s0_bad,
  input  logic                         s0_take,
  input  logic                         s0_readout,
  input  logic                         s0_scrub,
  input  logic                         s0_init_retry,
  input  logic                         s0_walk_retry,
  input  logic                         s0_outranks_two,
  input  logic                         s0_outranks_one,
  input  logic [SET_BITS-1:0]          s0_set,
  input  logic [LINE_BITS-1:0]         s0_line,
  input  logic [2:0]                   s0_class,
  input  logic [2:0]                   s0_src,
  input  logic [ID_BITS-1:0]           s0_id,
  input  logic [1:0]                   s0_beat,
  input  logic [ENTRY_BITS-1:0]        s0_entry,
  input  logic [WAY_BITS-1:0]          s0_way,
  input  logic [DATA_BITS-1:0]         s0_wdata,
  input  logic [STRB_BITS-1:0]         s0_wstrb,

  // TAG ARRAY
  input  logic [511:0]                 tag_rows,
  input  logic                         tag_conflict,
  output logic                         tag_write_intent,
  output logic                         tag_write_macro,
  output logic [SET_BITS-1:0]          tag_write_set,
  output logic [511:0]                 tag_write_rows,
  output logic                         tag_write_enable,

  // PENDING ENTRIES
  input  logic [PENDING_ENTRIES-1:0]   pend_res_busy,
  input  logic                         pend_out_busy,
  input  logic [PENDING_ENTRIES-1:0]   pend_fill_match,
  input  logic [PENDING_ENTRIES-1:0]   pend_install_match,
  input  logic                         pend_res,
  input  logic                         pend_hold,
  input  logic                         pend_readout,
  input  logic                         pend_refused,
  input  logic [BEATS-1:0]             pend_mask,
  input  logic [WAY_BITS-1:0]          pend_way,
  input  logic [LINE_BITS-1:0]         pend_line,
  input  logic [WAYS-1:0]              held_ways,
  input  logic                         free_any,
  input  logic                         free_two,
  input  logic                         free_three,
  input  logic [ENTRY_BITS-1:0]        free_index,
  output logic                         alloc_valid,
  output logic                         alloc_take,
  output logic [LINE_BITS-1:0]         alloc_line,
  output logic [2:0]                   alloc_class,
  output logic [2:0]                   alloc_src,
  output logic [ID_BITS-1:0]           alloc_id,
  output logic [SET_BITS-1:0]          alloc_set,
  output logic [WAY_BITS-1:0]          alloc_way,
  output logic                         alloc_out,
  output logic [LINE_BITS-1:0]         alloc_out_line,
  output logic [1:0]                   alloc_kind,
  output logic                         beat_valid,
  output logic [ENTRY_BITS-1:0]        beat_entry,
  output logic [1:0]                   beat_num,
  output logic [CHECK_BITS-1:0]        beat_check,
  output logic                         beat_complete,
  output logic                         beat_alloc,
  output logic [SET_BITS-1:0]          beat_alloc_set,
  output logic [WAY_BITS-1:0]          beat_alloc_way,
  output logic                         beat_refuse,
  output logic                         readout_done,
  output logic [ENTRY_BITS-1:0]        readout_done_entry,
  output logic [1:0]                   readout_done_beat,

  // PSEUDO-LRU
  output logic [WAYS-1:0]              plru_eligible,
  output logic                         plru_touch,
  output logic                         plru_touch_hit,
  output logic [WAYS-1:0]              plru_hit_way,
  input  logic [WAYS-1:0]              plru_victim,
  input  logic                         plru_victim_found,
  output logic                         plru_commit,

  // BROKEN WAYS
  input  logic [WAYS-1:0]              broken_marks,
  output logic                         mark_valid,
  output logic [SET_BITS-1:0]          mark_set,
  output logic [WAY_BITS-1:0]          mark_way,

  // WALKER
  input  logic                         walk_active,
  input  logic [7:0]                   walk_new_fixed,
  input  logic [7:0]                   walk_new_mask,
  output logic                         take_empty,
  output logic [WAYS-1:0]              take_broken,

  // CREDITS
  input  logic                         credit_ok,
  output logic                         credit_consume,

  // SCRUB
  output logic                         scrub_ready,
  output logic [SET_BITS-1:0]          scrub_set,

  // DATA ARRAY READ (stage 2)
  output logic                         data_read,
  output logic [WAY_BITS-1:0]          data_read_way,
  output logic [7:0]                   data_read_row,
  output logic                         check_read,
  output logic                         check_read_macro,
  output logic [7:0]                   check_read_addr,
  input  logic                         data_conflict,
  input  logic                         data_flip_next,

  // ERROR INJECTION
  input  logic                         inject_valid,
  input  logic                         inject_tag,
  input  logic                         inject_double,

  // PORT REFUSALS
  output logic                         refused_valid,
  output logic [LINE_BITS-1:0]         refused_line,
  output logic [1:0]                   refused_beat,
  output logic                         s2_holds_ports,

  // STAGE 3
  output logic                         s3_response,
  output logic [1:0]                   s3_status,
  output logic [2:0]                   s3_dst,
  output logic [ID_BITS-1:0]           s3_id,
  output logic                         s3_read,
  output logic                         s3_store,
  output logic                         s3_fill_write,
  output logic                         s3_fill_check,
  output logic                         s3_swb,
  output logic [ENTRY_BITS-1:0]        s3_entry,
  output logic [WAY_BITS-1:0]          s3_way,
  output logic [SET_BITS-1:0]          s3_set,
  output logic [1:0]                   s3_beat,
  output logic [DATA_BITS-1:0]         s3_wdata,
  output logic [STRB_BITS-1:0]         s3_wstrb,

  // ERROR EVENTS
  output logic                         err_tag_corrected,
  output logic                         err_tag_broken,
  output logic                         err_broken_request
);

  localparam int N            = PENDING_ENTRIES;
  localparam int PAYLOAD_BITS = 39;
  localparam int TAG_CHECK    = 7;
  localparam int ENTRY_WIDTH  = 64;

  // Tag entry: dirty [0], valid [1], class [4:2], line [38:5], check bits
  // [45:39] over bits 38 to 0, bits 63 to 46 zero. The empty entry is a
  // codeword, so the sweep and every invalidation write zeros.
  function automatic logic [ENTRY_WIDTH-1:0] entry_of(input logic [PAYLOAD_BITS-1:0] payload, input logic [TAG_CHECK-1:0] check);
    return {{(ENTRY_WIDTH - PAYLOAD_BITS - TAG_CHECK){1'b0}}, check, payload};
  endfunction

  function automatic logic [WAYS-1:0] first_of(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] result;
    logic            seen;
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      result[w] = bits[w] & ~seen;
      seen      = seen | bits[w];
    end
    return result;
  endfunction

  function automatic logic [WAY_BITS-1:0] index_of(input logic [WAYS-1:0] onehot);
    logic [WAY_BITS-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | WAY_BITS'(w);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] entry_bit(input logic [ENTRY_BITS-1:0] index);
    logic [N-1:0] result;
    for (int e = 0; e < N; e++) begin
      result[e] = index == ENTRY_BITS'(e);
    end
    return result;
  endfunction

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_WRITE
  } scrub_state_t;

  // ---------------------------------------------------------------------------
  // DECLARATIONS
  // ---------------------------------------------------------------------------
  // Stage 1 register
  logic                       s1_request;
  logic                       s1_read;
  logic                       s1_write;
  logic                       s1_fill;
  logic                       s1_install;
  logic                       s1_bad;
  logic                       s1_take;
  logic                       s1_readout;
  logic                       s1_scrub;
  logic                       s1_scrub_write;
  logic                       s1_init_retry;
  logic                       s1_walk_retry;
  logic                       s1_same_w1;       // same set as the slot one ahead
  logic                       s1_same_w2;       // same set as the slot two ahead
  logic [1:0]                 s1_from_w1;       // macro rows taken from the slot one ahead
  logic [1:0]                 s1_from_w2;       // and from the slot two ahead
  logic                       s1_w1_doomed;     // the slot one ahead will be retried
  logic [SET_BITS-1:0]        s1_set;
  logic [LINE_BITS-1:0]       s1_line;
  logic [2:0]                 s1_class;
  logic [2:0]                 s1_src;
  logic [ID_BITS-1:0]         s1_id;
  logic [1:0]                 s1_beat;
  logic [ENTRY_BITS-1:0]      s1_entry;
  logic [WAY_BITS-1:0]        s1_way;
  logic [PAYLOAD_BITS-1:0]    s1_new_payload;
  logic [TAG_CHECK-1:0]       s1_new_check;
  logic [CHECK_BITS-1:0]      s1_beat_check;
  logic                       s1_scrub_double;
  logic                       s1_partial;
  logic [DATA_BITS-1:0]       s1_wdata;
  logic [STRB_BITS-1:0]       s1_wstrb;

  // Stage 2 register
  logic                       s2_request;
  logic                       s2_read;
  logic                       s2_write;
  logic                       s2_fill;
  logic                       s2_install;
  logic                       s2_bad;
  logic                       s2_take;
  logic                       s2_readout;
  logic                       s2_scrub;
  logic                       s2_scrub_write;
  logic                       s2_init_retry;
  logic                       s2_walk_retry;
  logic                       s2_gave_up;       // gave up its claims to the waiting request behind it
  logic [SET_BITS-1:0]        s2_set;
  logic [2:0]                 s2_class;
  logic [2:0]                 s2_src;
  logic [ID_BITS-1:0]         s2_id;
  logic [1:0]                 s2_beat;
  logic [ENTRY_BITS-1:0]      s2_entry;
  logic [WAY_BITS-1:0]        s2_way;
  logic [WAY_BITS-1:0]        s2_hit_way;
  logic [WAY_BITS-1:0]        s2_victim_way;
  logic [WAY_BITS-1:0]        s2_fixed_way;
  logic                       s2_use_hit;
  logic                       s2_use_victim;
  logic                       s2_need_tag;
  logic [CHECK_BITS-1:0]      s2_beat_check;
  logic                       s2_scrub_double;
  logic                       s2_partial;
  logic [DATA_BITS-1:0]       s2_wdata;
  logic [STRB_BITS-1:0]       s2_wstrb;
  logic                       s2_hit;
  logic                       s2_set_broken;
  logic                       s2_victim_found;
  logic                       s2_fill_match;
  logic                       s2_fill_blocked;
  logic                       s2_complete;
  logic                       s2_install_valid;
  logic                       s2_install_refused;
  logic                       s2_install_alloc;
  logic                       s2_install_none;
  logic                       s2_install_write;
  logic                       s2_install_need;
  logic                       s2_take_found;
  logic                       s2_take_dirty;
  logic [WAYS-1:0]            s2_broken;
  logic                       s2_tag_fail;
  logic                       s2_err_fail;
  logic                       s2_entry_short;
  logic [WAYS-1:0]            s2_way_error;
  logic [PAYLOAD_BITS+TAG_CHECK-1:0] s2_scrub_entry;
  logic [N-1:0]               s2_res_busy;
  logic                       s2_out_busy;
  logic                       s2_match_w1_line;
  logic                       s2_match_w1_out;
  logic                       s2_match_w2;
  logic                       s2_depends;
  logic                       s2_line_busy;
  logic                       s2_tag_intent;
  logic                       s2_tag_macro;
  logic [255:0]               s2_tag_row [2];
  logic [255:0]               s2_read_row [2];
  logic [WAYS-1:0]            s2_target;
  logic [ENTRY_WIDTH-1:0]     s2_written_entry;
  logic                       s2_tag_inject;
  logic                       s2_hold_new;
  logic [WAYS-1:0]            s2_hold_ways;
  logic [WAYS-1:0]            s2_mark_ways;
  logic                       s2_alloc_intent;
  logic [LINE_BITS-1:0]       s2_alloc_line;
  logic                       s2_alloc_out;
  logic [LINE_BITS-1:0]       s2_alloc_out_line;
  logic                       s2_entry_update;
  logic [BEATS-1:0]           s2_entry_mask;
  logic                       s2_entry_res;
  logic                       s2_entry_hold;
  logic [WAY_BITS-1:0]        s2_entry_way;
  logic                       s2_entry_refused;
  logic                       s2_mark_intent;

  // Stage 3 and 4 registers used as forwarding sources
  logic [255:0]               s3_tag_row [2];
  logic                       s3_alloc;
  logic [LINE_BITS-1:0]       s3_alloc_line;
  logic                       s3_alloc_out;
  logic [LINE_BITS-1:0]       s3_alloc_out_line;
  logic                       s3_commit;
  logic                       s3_mark;
  logic [WAY_BITS-1:0]        s3_mark_way;
  logic                       s3_hold_new;      // way placed by the slot two ahead
  logic [WAYS-1:0]            s3_hold_ways;
  logic [N-1:0]               s3_completed;     // reservation completed by the slot one ahead
  logic [N-1:0]               s4_completed;     // and by the slot two ahead

  // Scrub state
  scrub_state_t               scrub_state;
  logic [SET_BITS-1:0]        scrub_set_q;
  logic [WAY_BITS-1:0]        scrub_way;
  logic                       scrub_double;
  logic [PAYLOAD_BITS-1:0]    scrub_payload;

  // Stage 1 tag write and the dependence between slots
  logic                       tag_intent;
  logic [WAYS-1:0]            target;
  logic                       depends;
  logic                       op_commit;
  logic                       same_set_w1;      // stage 0 looks up the set of stage 1
  logic                       give_up_base;     // stage 0 outranks stage 1 and has its ports

  // Injection state
  logic                       tag_armed;
  logic                       tag_armed_double;

  // ---------------------------------------------------------------------------
  // STAGE 0 PRECOMPUTE
  // ---------------------------------------------------------------------------
  logic                       dirty_next;
  logic [PAYLOAD_BITS-1:0]    new_payload;
  logic [TAG_CHECK-1:0]       new_check;
  logic [CHECK_BITS-1:0]      fill_check;
  logic                       stage1_clk;
  logic                       stage1_data_clk;

  assign dirty_next  = s0_write | (s0_install & s0_id[4]);
  assign new_payload = s0_scrub ? scrub_payload : {s0_line, s0_class, 1'b1, dirty_next};

  slc_tag_ecc_enc u_new_entry_encode (
    .data  (new_payload),
    .check (new_check)
  );

  slc_ecc_enc u_fill_encode_low (
    .data  (s0_wdata[63:0]),
    .check (fill_check[7:0])
  );

  slc_ecc_enc u_fill_encode_high (
    .data  (s0_wdata[127:64]),
    .check (fill_check[15:8])
  );

  // STAGE 1 REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_request     <= 1'b0;
      s1_read        <= 1'b0;
      s1_write       <= 1'b0;
      s1_fill        <= 1'b0;
      s1_install     <= 1'b0;
      s1_bad         <= 1'b0;
      s1_take        <= 1'b0;
      s1_readout     <= 1'b0;
      s1_scrub       <= 1'b0;
      s1_scrub_write <= 1'b0;
      s1_init_retry  <= 1'b0;
      s1_walk_retry  <= 1'b0;
    end else begin
      s1_request     <= s0_request;
      s1_read        <= s0_read;
      s1_write       <= s0_write;
      s1_fill        <= s0_fill;
      s1_install     <= s0_install;
      s1_bad         <= s0_bad;
      s1_take        <= s0_take;
      s1_readout     <= s0_readout;
      s1_scrub       <= s0_scrub;
      s1_scrub_write <= s0_scrub & (scrub_state == SCRUB_WRITE);
      s1_init_retry  <= s0_init_retry;
      s1_walk_retry  <= s0_walk_retry;
    end
  end

  slc_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (s0_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_same_w1      <= same_set_w1;
    s1_same_w2      <= s0_set == s2_set;
    s1_from_w1[0]   <= tag_intent & ~(depends & ~op_commit) & ~give_up_base & same_set_w1;
    s1_from_w1[1]   <= tag_intent & ~(depends & ~op_commit) & ~give_up_base & same_set_w1;
    s1_w1_doomed    <= depends & ~op_commit;
    s1_from_w2[0]   <= tag_write_enable & ~s2_tag_macro & (s0_set == s2_set);
    s1_from_w2[1]   <= tag_write_enable & s2_tag_macro & (s0_set == s2_set);
    s1_set          <= s0_set;
    s1_line         <= s0_line;
    s1_class        <= s0_class;
    s1_src          <= s0_src;
    s1_id           <= s0_id;
    s1_beat         <= s0_beat;
    s1_entry        <= s0_entry;
    s1_way          <= s0_scrub ? scrub_way : s0_way;
    s1_new_payload  <= new_payload;
    s1_new_check    <= new_check;
    s1_beat_check   <= s0_install ? s0_wstrb : fill_check;
    s1_scrub_double <= scrub_double;
    s1_partial      <= s0_wstrb != '1;
  end

  slc_clock_gate u_stage1_data_gate (
    .clk       (clk),
    .enable    (s0_write | s0_fill | s0_install),
    .scan_en   (scan_en),
    .gated_clk (stage1_data_clk)
  );

  always_ff @(posedge stage1_data_clk) begin
    s1_wdata <= s0_wdata;
    s1_wstrb <= s0_wstrb;
  end

  // ---------------------------------------------------------------------------
  // STAGE 1 LOOKUP
  // ---------------------------------------------------------------------------
  logic [255:0]               row [2];
  logic [1:0]                 from_w1;
  logic [1:0]                 from_w2;
  logic [ENTRY_WIDTH-1:0]     entry [WAYS];
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0]            way_dirty;
  logic [WAYS-1:0]            way_class;
  logic [WAYS-1:0]            way_line;
  logic [WAYS-1:0]            way_error;
  logic [WAYS-1:0]            way_hit;
  logic [WAYS-1:0]            way_moves;
  logic [WAYS-1:0]            broken;
  logic [WAYS-1:0]            held;
  logic [WAYS-1:0]            eligible_miss;
  logic [WAYS-1:0]            eligible_install;

  logic                       rw;
  logic                       hit;
  logic                       set_broken;
  logic                       victim_valid;
  logic                       victim_dirty;
  logic [LINE_BITS-1:0]       victim_line;
  logic                       take_found;
  logic [WAYS-1:0]            take_first;
  logic                       take_dirty;
  logic [LINE_BITS-1:0]       take_line;
  logic                       need_tag;
  logic                       tag_fail;
  logic                       early_fail;
  logic [N-1:0]               completing_w1;
  logic                       match_w1_line;
  logic                       match_w1_out;
  logic                       match_w2;
  logic                       line_busy;

  logic                       entry_any;
  logic [ENTRY_BITS-1:0]      entry_index;
  logic                       same_entry_w1;
  logic                       res_now;
  logic                       hold_now;
  logic [WAY_BITS-1:0]        way_now;
  logic [BEATS-1:0]           mask_now;
  logic                       refused_now;
  logic [BEATS-1:0]           beat_bit;
  logic                       fill_match;
  logic                       fill_complete;
  logic                       fill_blocked;
  logic                       install_valid;
  logic                       install_refused;
  logic                       install_alloc;
  logic                       install_none;
  logic                       install_complete;
  logic                       install_need;
  logic                       install_write;

  logic                       miss_alloc;
  logic                       entry_short;
  logic [WAYS-1:0]            store_target;
  logic [WAYS-1:0]            miss_target;
  logic [WAYS-1:0]            fixed_onehot;
  logic                       fixed_write;
  logic                       use_victim;
  logic [ENTRY_WIDTH-1:0]     intent_entry;
  logic [ENTRY_WIDTH-1:0]     written_entry;
  logic                       inject_here;

  logic [PAYLOAD_BITS+TAG_CHECK-1:0] scrub_entry;
  logic [PAYLOAD_BITS-1:0]    scrub_corrected;
  logic                       scrub_single;
  logic                       scrub_bad;

  // ROW ASSEMBLY
  // A macro row comes from the write still in stage 2 (one slot ahead), else
  // from the committed write of the slot before (its macro was not read),
  // else from the macro.
  // The selects are registered one stage early, so they reach the wide muxes
  // ahead of the macro data. The slot one ahead holds both macro rows of the
  // set as it will leave them, so both are taken from it.
  assign from_w1 = s1_from_w1;
  assign from_w2 = s1_from_w2;

  for (genvar m = 0; m < 2; m++) begin : g_row
    always_comb begin
      if (from_w1[m]) begin
        row[m] = s2_tag_row[m];
      end else if (from_w2[m]) begin
        row[m] = s3_tag_row[m];
      end else begin
        row[m] = tag_rows[256 * m +: 256];
      end
    end
  end

  // BROKEN AND HELD WAYS
  assign broken = broken_marks
                | ((s2_mark_intent & s1_same_w1) ? s2_mark_ways : '0)
                | ((s3_mark & s1_same_w2) ? (WAYS'(1) << s3_mark_way) : '0);

  assign held = held_ways
              | ((s2_hold_new & s1_same_w1) ? s2_hold_ways : '0)
              | ((s3_hold_new & s1_same_w2) ? s3_hold_ways : '0);

  // WAY COMPARE
  // Only a nonzero syndrome is looked for here. Which bit is wrong is found by
  // the scrub, which reads the row again in its own slot.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [TAG_CHECK-1:0] expected;
    logic [SET_BITS-1:0]  line_new_set;

    assign entry[w] = row[w / 4][ENTRY_WIDTH * (w % 4) +: ENTRY_WIDTH];

    slc_tag_ecc_enc u_tag_syndrome (
      .data  (entry[w][PAYLOAD_BITS-1:0]),
      .check (expected)
    );

    assign way_valid[w] = entry[w][1];
    assign way_dirty[w] = entry[w][0];
    assign way_class[w] = entry[w][4:2] == s1_class;
    assign way_line[w]  = entry[w][38:5] == s1_line;
    assign way_error[w] = (expected != entry[w][PAYLOAD_BITS +: TAG_CHECK]) & ~broken[w];
    assign way_hit[w]   = way_valid[w] & way_line[w] & way_class[w] & ~broken[w];

    assign eligible_miss[w]    = (~way_valid[w] | way_class[w]) & ~held[w] & ~broken[w];
    assign eligible_install[w] = ~way_valid[w] & ~held[w] & ~broken[w];

    assign line_new_set = SET_BITS'((walk_new_fixed | (entry[w][12:5] & walk_new_mask)) >> 2);
    assign way_moves[w] = way_valid[w] & way_class[w] & ~broken[w] & (line_new_set != s1_set);
  end

  assign rw         = s1_read | s1_write;
  // A healthy set holds a line in one way only, so the hit vector is one-hot.
  // An entry corrupted into a second match shows a syndrome and is retried.
  assign hit        = |way_hit;
  assign set_broken = |broken;


  assign plru_eligible = s1_install ? eligible_install : eligible_miss;
  assign victim_valid  = |(plru_victim & way_valid);
  assign victim_dirty  = |(plru_victim & way_dirty);

  always_comb begin
    victim_line = '0;
    take_line   = '0;
    for (int w = 0; w < WAYS; w++) begin
      victim_line = victim_line | (entry[w][38:5] & {LINE_BITS{plru_victim[w]}});
      take_line   = take_line | (entry[w][38:5] & {LINE_BITS{take_first[w]}});
    end
  end

  assign take_found = |way_moves;
  assign take_first = first_of(way_moves);
  assign take_dirty = |(take_first & way_dirty);

  // SCRUB READ
  // The scrub's first slot keeps its own way of the row for the commit stage,
  // which decodes it.
  assign scrub_entry = entry[s1_way][PAYLOAD_BITS+TAG_CHECK-1:0];

  // PENDING ENTRY STATE
  // A FILL or INSTALL beat one slot ahead on the same entry has not committed
  // yet, so its new entry state is taken here and this beat depends on it.
  assign entry_any = |(pend_fill_match | pend_install_match);

  always_comb begin
    entry_index = '0;
    for (int e = 0; e < N; e++) begin
      if (pend_fill_match[e] | pend_install_match[e]) begin
        entry_index = entry_index | ENTRY_BITS'(e);
      end
    end
  end

  // A slot ahead that is already bound to be retried is not taken as a source,
  // so a retry does not pass down a chain of slots of one set.
  assign same_entry_w1 = entry_any & s2_entry_update & ~s1_w1_doomed & (s2_entry == entry_index);
  assign res_now       = same_entry_w1 ? s2_entry_res : pend_res;
  assign hold_now      = same_entry_w1 ? s2_entry_hold : pend_hold;
  assign way_now       = same_entry_w1 ? s2_entry_way : pend_way;
  assign mask_now      = same_entry_w1 ? s2_entry_mask : pend_mask;
  assign refused_now   = same_entry_w1 ? s2_entry_refused : pend_refused;
  assign beat_bit      = BEATS'(1) << s1_beat;

  // FILL
  // A beat already taken for its reservation is dropped.
  assign fill_match    = s1_fill & entry_any & res_now & (pend_line == s1_line) & ((mask_now & beat_bit) == '0);
  assign fill_complete = fill_match & ((mask_now | beat_bit) == '1);
  assign fill_blocked  = fill_match & pend_readout;

  // INSTALL
  assign install_valid    = s1_install & entry_any & ((mask_now & beat_bit) == '0);
  assign install_refused  = install_valid & refused_now;
  assign install_alloc    = install_valid & ~refused_now & ~hold_now;
  assign install_none     = install_alloc & ~plru_victim_found;
  assign install_write    = install_valid & ~refused_now & (hold_now | plru_victim_found);
  assign install_complete = install_valid & ~refused_now & hold_now & ((mask_now | beat_bit) == '1);
  assign install_need     = install_alloc | install_complete;

  // LINE BUSY
  // A READ or WRITE whose line is reserved or out of the slice is known to be
  // retried here, so it claims no tag row. Otherwise a FILL beat behind it
  // would depend on its row and be retried with it, and a requester that
  // resends both in step would never finish the line. A reservation that the
  // slot one ahead completes is not counted, since that slot is then a source
  // of this one and a failure there retries this slot anyway.
  assign completing_w1 = (s2_fill & s2_entry_update & s2_complete & ~s1_w1_doomed) ? entry_bit(s2_entry) : '0;
  assign match_w1_line = s2_alloc_intent & (s2_alloc_line == s1_line);
  assign match_w1_out  = s2_alloc_out & (s2_alloc_out_line == s1_line);
  assign match_w2      = (s3_alloc & (s3_alloc_line == s1_line)) | (s3_alloc_out & (s3_alloc_out_line == s1_line));
  assign line_busy     = rw & ((|(pend_res_busy & ~s3_completed & ~completing_w1)) | pend_out_busy
                              | match_w1_line | match_w1_out | match_w2);

  // TAG NEED AND EARLY FAILURES
  // Failures known here keep a slot from claiming the tag macro. The others
  // are found at the commit.
  assign need_tag   = rw | fill_complete | install_need | s1_take | s1_scrub;
  assign tag_fail   = need_tag & tag_conflict;
  assign early_fail = s1_init_retry | s1_walk_retry | tag_fail | fill_blocked | line_busy;

  // OUTCOME
  // The way of the operation is kept in three forms (hit, victim and a way
  // known before the tag read) and chosen at the commit.
  // A miss claims the row only when an entry is free after the allocation of
  // the slot ahead. The commit refuses it in the same case, so claim and commit
  // always agree.
  assign entry_short = walk_active ? (s2_alloc_intent ? ~free_three : ~free_two)
                                   : (s2_alloc_intent ? ~free_two : ~free_any);
  assign miss_alloc  = rw & ~hit & ~set_broken & plru_victim_found & ~entry_short;
  assign use_victim = (rw & ~hit) | install_alloc;

  always_comb begin
    fixed_onehot = WAYS'(1) << s1_way;
    if (s1_fill | s1_install) begin
      fixed_onehot = WAYS'(1) << way_now;
    end else if (s1_take) begin
      fixed_onehot = take_first;
    end
  end

  // TAG WRITE
  // The new entry goes into the target way of its macro row. Rows are built
  // for both macros, and the commit writes the target's. A miss with a free
  // way and every walker take claim the row whatever they find, so the claim
  // does not wait for the victim pick. With nothing to change, the row is
  // written back as read.
  assign store_target = {WAYS{s1_write & ~early_fail}} & way_hit & ~way_dirty;
  assign miss_target  = {WAYS{rw & ~set_broken & ~early_fail & ~hit & ~entry_short}} & plru_victim & way_valid;
  assign fixed_write  = ~early_fail & (fill_complete | install_complete | s1_take | s1_scrub_write);
  assign target       = store_target | miss_target | (fixed_onehot & {WAYS{fixed_write & ~s1_take}})
                      | (take_first & {WAYS{fixed_write & s1_take}});
  assign tag_intent   = fixed_write | (|store_target)
                      | (rw & ~set_broken & ~early_fail & ~hit & plru_victim_found & ~entry_short);

  always_comb begin
    intent_entry = entry_of(s1_new_payload, s1_new_check);
    if ((rw & ~hit) | s1_take | (s1_scrub_write & s1_scrub_double)) begin
      intent_entry = '0;
    end
  end

  // Injection flips line bit 0, and bit 1 as well for a double error, of the
  // next entry written for a request.
  assign inject_here   = tag_armed & s1_request & ~(s2_tag_intent & s2_tag_inject);
  assign written_entry = intent_entry ^ (inject_here ? ENTRY_WIDTH'({tag_armed_double, 1'b1, 5'b0}) : '0);

  // PSEUDO-LRU UPDATE
  assign plru_touch       = ~early_fail & ((rw & hit) | miss_alloc | (install_alloc & plru_victim_found));
  assign plru_touch_hit   = rw & hit;
  assign plru_hit_way     = way_hit;

  // DEPENDENCE ON THE SLOT AHEAD
  assign depends = (need_tag & (|from_w1)) | same_entry_w1;

  // GIVING WAY TO A WAITING REQUEST
  // The waiting request in stage 0 outranks this slot and gets its ports, but
  // it would take this slot's tag row or entry state and be retried with it
  // if this slot failed. This slot drops those claims instead and is
  // retried, so the request behind it depends on nothing.
  logic give_up_tag;
  logic give_up_entry;
  logic entry_intent;
  logic gave_up;

  assign same_set_w1   = s0_set == s1_set;
  assign give_up_base  = s0_outranks_one & (s0_outranks_two | ~s2_holds_ports);
  assign give_up_tag   = give_up_base & same_set_w1;
  assign give_up_entry = give_up_base & (s0_src == s1_src) & ((s0_fill & s1_fill) | (s0_install & s1_install));
  assign entry_intent  = ~early_fail & (fill_match | install_valid);
  assign gave_up       = (give_up_tag & tag_intent) | (give_up_entry & entry_intent);

  // ---------------------------------------------------------------------------
  // STAGE 2 REGISTER
  // ---------------------------------------------------------------------------
  logic stage2_clk;
  logic stage2_data_clk;
  logic stage2_row_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_request      <= 1'b0;
      s2_read         <= 1'b0;
      s2_write        <= 1'b0;
      s2_fill         <= 1'b0;
      s2_install      <= 1'b0;
      s2_bad          <= 1'b0;
      s2_take         <= 1'b0;
      s2_readout      <= 1'b0;
      s2_scrub        <= 1'b0;
      s2_scrub_write  <= 1'b0;
      s2_init_retry   <= 1'b0;
      s2_walk_retry   <= 1'b0;
      s2_gave_up      <= 1'b0;
      s2_tag_intent   <= 1'b0;
      s2_hold_new     <= 1'b0;
      s2_alloc_intent <= 1'b0;
      s2_alloc_out    <= 1'b0;
      s2_entry_update <= 1'b0;
      s2_mark_intent  <= 1'b0;
    end else begin
      s2_request      <= s1_request;
      s2_read         <= s1_read;
      s2_write        <= s1_write;
      s2_fill         <= s1_fill;
      s2_install      <= s1_install;
      s2_bad          <= s1_bad;
      s2_take         <= s1_take;
      s2_readout      <= s1_readout;
      s2_scrub        <= s1_scrub;
      s2_scrub_write  <= s1_scrub_write;
      s2_init_retry   <= s1_init_retry;
      s2_walk_retry   <= s1_walk_retry;
      s2_gave_up      <= gave_up;
      s2_tag_intent   <= tag_intent & ~give_up_tag;
      s2_hold_new     <= ~early_fail & (miss_alloc | (s1_take & take_found) | (install_alloc & plru_victim_found));
      s2_alloc_intent <= ~early_fail & (miss_alloc | (s1_take & take_found)) & ~give_up_tag;
      s2_alloc_out    <= ~early_fail & ((miss_alloc & victim_valid & victim_dirty) | (s1_take & take_found)) & ~give_up_tag;
      s2_entry_update <= entry_intent & ~give_up_entry;
      s2_mark_intent  <= s1_scrub_write & s1_scrub_double & ~give_up_tag;
    end
  end

  slc_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (s1_request | s1_take | s1_readout | s1_scrub),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    s2_set             <= s1_set;
    s2_class           <= s1_class;
    s2_src             <= s1_src;
    s2_id              <= s1_id;
    s2_beat            <= s1_beat;
    s2_entry           <= (s1_fill | s1_install) ? entry_index : s1_entry;
    s2_hit_way         <= index_of(way_hit);
    s2_victim_way      <= index_of(plru_victim);
    s2_fixed_way       <= index_of(fixed_onehot);
    s2_hold_ways       <= s1_take ? take_first : plru_victim;
    s2_mark_ways       <= WAYS'(1) << s1_way;
    s2_use_hit         <= rw & hit;
    s2_use_victim      <= use_victim;
    s2_need_tag        <= need_tag & ~s1_scrub & ~s1_walk_retry;
    s2_entry_short     <= entry_short;
    s2_beat_check      <= s1_beat_check;
    s2_scrub_double    <= s1_scrub_double;
    s2_partial         <= s1_partial;
    s2_hit             <= hit;
    s2_set_broken      <= set_broken;
    s2_victim_found    <= plru_victim_found;
    s2_fill_match      <= fill_match;
    s2_fill_blocked    <= fill_blocked;
    s2_complete        <= fill_complete | install_complete;
    s2_install_valid   <= install_valid;
    s2_install_refused <= install_refused;
    s2_install_alloc   <= install_alloc;
    s2_install_none    <= install_none;
    s2_install_write   <= install_write;
    s2_install_need    <= install_need;
    s2_take_found      <= take_found;
    s2_take_dirty      <= take_dirty;
    s2_broken          <= broken;
    s2_tag_fail        <= tag_fail;
    s2_way_error       <= way_error;
    s2_scrub_entry     <= scrub_entry;
    s2_res_busy        <= pend_res_busy;
    s2_out_busy        <= pend_out_busy;
    s2_match_w1_line   <= match_w1_line;
    s2_match_w1_out    <= match_w1_out;
    s2_match_w2        <= match_w2;
    s2_line_busy       <= line_busy;
    s2_depends         <= depends;
    s2_tag_macro       <= |target[7:4];
    s2_tag_inject      <= inject_here & tag_intent & (|target);
    s2_alloc_line      <= s1_take ? take_line : s1_line;
    s2_alloc_out_line  <= s1_take ? take_line : victim_line;
    s2_entry_mask      <= (install_none | install_refused) ? mask_now : (mask_now | beat_bit);
    s2_entry_res       <= res_now & ~fill_complete;
    s2_entry_hold      <= (hold_now | (install_alloc & plru_victim_found)) & ~fill_complete & ~install_complete;
    s2_entry_way       <= install_alloc ? index_of(plru_victim) : way_now;
    s2_entry_refused   <= refused_now | install_none;
  end

  slc_clock_gate u_stage2_data_gate (
    .clk       (clk),
    .enable    (s1_write | s1_fill | s1_install),
    .scan_en   (scan_en),
    .gated_clk (stage2_data_clk)
  );

  always_ff @(posedge stage2_data_clk) begin
    s2_wdata <= s1_wdata;
    s2_wstrb <= s1_wstrb;
  end

  slc_clock_gate u_stage2_row_gate (
    .clk       (clk),
    .enable    (tag_intent),
    .scan_en   (scan_en),
    .gated_clk (stage2_row_clk)
  );

  // The row as read, the target way and the new entry are registered apart
  // and joined after the register. The target is known late in stage 1 and
  // selects 512 bits, so the wide mux is kept out of the compare path.
  always_ff @(posedge stage2_row_clk) begin
    s2_read_row[0]   <= row[0];
    s2_read_row[1]   <= row[1];
    s2_target        <= target;
    s2_written_entry <= written_entry;
  end

  for (genvar m = 0; m < 2; m++) begin : g_new_row
    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign s2_tag_row[m][ENTRY_WIDTH * j +: ENTRY_WIDTH] = s2_target[4 * m + j] ? s2_written_entry
                                                                                  : s2_read_row[m][ENTRY_WIDTH * j +: ENTRY_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 2 COMMIT
  // ---------------------------------------------------------------------------
  logic       early_retry;
  logic       cascade;
  logic       line_taken;
  logic       entry_ok;
  logic       row_ahead;
  logic       read_refused;
  logic       yielded;
  logic       given_way;
  logic       port_refused;
  logic       rw_retry;
  logic       rw_commit;
  logic       miss_commit;
  logic       store_commit;
  logic       read_commit;
  logic       broken_request;
  logic       fill_retry;
  logic       fill_commit;
  logic       install_retry;
  logic       install_commit;
  logic       take_fail;
  logic       take_commit;
  logic       readout_commit;
  logic       scrub_commit;
  logic [1:0] status;

  assign s2_way      = s2_use_hit ? s2_hit_way : (s2_use_victim ? s2_victim_way : s2_fixed_way);
  assign s2_err_fail = s2_need_tag & ~s2_tag_fail & (|s2_way_error);

  // A slot that used the row or entry state of the slot ahead is retried when
  // that slot did not commit.
  assign early_retry = s2_init_retry | s2_walk_retry;
  assign cascade     = s2_depends & ~s3_commit;
  assign entry_ok    = walk_active ? free_two : free_any;

  // A reservation that the two slots ahead completed no longer holds its line.
  assign line_taken = (|(s2_res_busy & ~s3_completed & ~s4_completed)) | s2_out_busy
                    | (s3_alloc & s2_match_w1_line) | (s3_alloc_out & s2_match_w1_out) | s2_match_w2;

  // A data row that the slot one ahead writes reaches this slot in stage 4,
  // judged by the syndrome of the row it replaces. An injected flip in that
  // write would not show there, so the read is refused when one is armed.
  assign row_ahead    = data_flip_next & (s3_store | s3_fill_write) & (s3_way == s2_way) & (s3_set == s2_set) & (s3_beat == s2_beat);
  assign read_refused = data_conflict | (data_read & row_ahead);

  // YIELD TO A WAITING REQUEST
  // The request in stage 0 outranks this slot, which holds a tag macro this
  // cycle or would write a data or check macro in stage 4. The slot gives its
  // ports up and is retried.
  assign s2_holds_ports = s2_tag_intent | (s2_write & s2_hit) | (s2_fill & s2_fill_match & ~s2_fill_blocked)
                        | (s2_install & s2_install_write);
  assign yielded        = s0_outranks_two & s2_holds_ports;
  assign given_way      = yielded | s2_gave_up;

  // READ AND WRITE
  assign rw_retry = early_retry | s2_tag_fail | s2_err_fail | s2_line_busy | line_taken | cascade
                  | (s2_hit & read_refused) | given_way
                  | (~s2_hit & ~s2_set_broken & s2_victim_found & (~entry_ok | s2_entry_short));
  assign rw_commit      = (s2_read | s2_write) & ~rw_retry;
  assign miss_commit    = rw_commit & ~s2_hit & ~s2_set_broken & s2_victim_found;
  assign store_commit   = rw_commit & s2_write & s2_hit;
  assign read_commit    = rw_commit & s2_read & s2_hit;
  assign broken_request = rw_commit & ~s2_hit & s2_set_broken;

  // FILL
  assign fill_retry  = early_retry | cascade | given_way
                     | (s2_fill_match & (s2_fill_blocked | (s2_complete & (s2_tag_fail | s2_err_fail))));
  assign fill_commit = s2_fill & s2_fill_match & ~fill_retry;

  // INSTALL
  assign install_retry  = s2_init_retry | cascade | given_way | (s2_install_need & (s2_tag_fail | s2_err_fail));
  assign install_commit = s2_install & s2_install_valid & ~s2_install_refused & ~install_retry;

  // WALKER, READOUT AND SCRUB
  assign take_fail      = s2_tag_fail | s2_err_fail | cascade | given_way
                        | (s2_take_found & (read_refused | ~free_any | ~credit_ok));
  assign take_commit    = s2_take & s2_take_found & ~take_fail;
  assign take_empty     = s2_take & ~s2_take_found & ~take_fail;
  assign take_broken    = s2_broken;
  assign readout_commit = s2_readout & ~read_refused;
  assign scrub_commit   = s2_scrub & ~s2_tag_fail & ~cascade & ~given_way;

  assign op_commit = rw_commit | fill_commit | install_commit | take_commit | take_empty | readout_commit
                   | scrub_commit | (s2_install & s2_install_refused & ~install_retry);

  // STATUS
  always_comb begin
    if (s2_bad) begin
      status = ST_ERROR;
    end else if (s2_read | s2_write) begin
      if (rw_retry) begin
        status = ST_RETRY;
      end else if (s2_hit) begin
        status = ST_OK;
      end else if (s2_set_broken) begin
        status = ST_ERROR;
      end else begin
        status = ST_MISS;
      end
    end else if (s2_fill) begin
      status = fill_retry ? ST_RETRY : ST_OK;
    end else if (s2_install) begin
      if (install_retry) begin
        status = ST_RETRY;
      end else if (s2_install_valid & (s2_install_refused | s2_install_none)) begin
        status = ST_MISS;
      end else begin
        status = ST_OK;
      end
    end else begin
      status = ST_RETRY;
    end
  end

  // TAG ROW WRITE
  assign tag_write_intent = s2_tag_intent & ~s0_outranks_two;
  assign tag_write_macro  = s2_tag_macro;
  assign tag_write_set    = s2_set;
  assign tag_write_rows   = {s2_tag_row[1], s2_tag_row[0]};
  assign tag_write_enable = s2_tag_intent & op_commit;

  // PORT REFUSALS
  // A slot retried with the slot ahead counts as refused, so that a waiting
  // request keeps its place when the slot it depends on fails.
  assign port_refused  = s2_tag_fail | given_way | cascade;
  assign refused_valid = ((s2_read | s2_write) & (port_refused | (s2_hit & data_conflict)))
                       | ((s2_fill | s2_install | s2_scrub) & port_refused)
                       | (s2_take & (port_refused | (s2_take_found & data_conflict)))
                       | (s2_readout & data_conflict);
  assign refused_line  = s2_alloc_line;
  assign refused_beat  = s2_beat;

  // PENDING ENTRY COMMANDS
  assign alloc_valid    = miss_commit | take_commit;
  assign alloc_take     = s2_take;
  assign alloc_line     = s2_alloc_line;
  assign alloc_class    = s2_class;
  assign alloc_src      = s2_src;
  assign alloc_id       = s2_id;
  assign alloc_set      = s2_set;
  assign alloc_way      = s2_way;
  assign alloc_out      = s2_alloc_out;
  assign alloc_out_line = s2_alloc_out_line;
  assign alloc_kind     = s2_take ? (s2_take_dirty ? WB_MIGRATE_DIRTY : WB_MIGRATE_CLEAN) : WB_WRITEBACK;

  assign beat_valid     = fill_commit | install_commit;
  assign beat_entry     = s2_entry;
  assign beat_num       = s2_beat;
  assign beat_check     = s2_beat_check;
  assign beat_complete  = s2_complete;
  assign beat_alloc     = s2_install & s2_install_alloc & ~s2_install_none;
  assign beat_alloc_set = s2_set;
  assign beat_alloc_way = s2_way;
  assign beat_refuse    = s2_install & s2_install_none;

  assign readout_done       = readout_commit;
  assign readout_done_entry = s2_entry;
  assign readout_done_beat  = s2_beat;

  assign plru_commit    = op_commit;
  assign credit_consume = take_commit | (readout_commit & (s2_beat == 2'd0));

  // BROKEN MARK
  assign mark_valid = scrub_commit & s2_scrub_write & s2_scrub_double;
  assign mark_set   = s2_set;
  assign mark_way   = s2_way;

  // DATA ARRAY READ
  // Reads are issued before the commit is known. A refused slot ignores what
  // comes back.
  assign data_read        = ((s2_read | s2_write) & s2_hit & (s2_read | s2_partial)) | (s2_take & s2_take_found) | s2_readout;
  assign data_read_way    = s2_way;
  assign data_read_row    = {s2_set, s2_beat};
  assign check_read       = ((s2_read | s2_write) & s2_hit) | (s2_take & s2_take_found) | s2_readout;
  assign check_read_macro = s2_way[2];
  assign check_read_addr  = {s2_set, s2_way[1:0]};

  // ---------------------------------------------------------------------------
  // SCRUB AND INJECTION STATE
  // ---------------------------------------------------------------------------
  slc_tag_ecc_dec u_scrub_decode (
    .data         (s2_scrub_entry[PAYLOAD_BITS-1:0]),
    .check        (s2_scrub_entry[PAYLOAD_BITS +: TAG_CHECK]),
    .corrected    (scrub_corrected),
    .single_error (scrub_single),
    .double_error (scrub_bad)
  );

  // A tag error seen by a lookup starts a scrub of its set and way: one slot
  // reads and decodes the entry, a second one writes it back corrected, or
  // empty with the way marked broken. Only one scrub waits at a time. Another
  // error found meanwhile is just retried, and found again after that scrub.
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_state <= SCRUB_IDLE;
    end else begin
      case (scrub_state)
        SCRUB_IDLE: begin
          if (s2_err_fail & ~early_retry) begin
            scrub_state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (scrub_commit & (scrub_single | scrub_bad)) begin
            scrub_state <= SCRUB_WRITE;
          end else if (scrub_commit) begin
            scrub_state <= SCRUB_IDLE;
          end
        end
        SCRUB_WRITE: begin
          if (scrub_commit) begin
            scrub_state <= SCRUB_IDLE;
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((scrub_state == SCRUB_IDLE) & s2_err_fail & ~early_retry) begin
      scrub_set_q <= s2_set;
      scrub_way   <= index_of(first_of(s2_way_error));
    end
    if ((scrub_state == SCRUB_READ) & scrub_commit) begin
      scrub_double  <= scrub_bad;
      scrub_payload <= scrub_corrected;
    end
  end

  assign scrub_ready = scrub_state != SCRUB_IDLE;
  assign scrub_set   = scrub_set_q;

  // An INJECT of either kind replaces the one armed in the slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_armed        <= 1'b0;
      tag_armed_double <= 1'b0;
    end else if (inject_valid) begin
      tag_armed        <= inject_tag;
      tag_armed_double <= inject_double;
    end else if (tag_write_enable & s2_tag_inject) begin
      tag_armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // STAGE 3 REGISTER
  // ---------------------------------------------------------------------------
  logic                 stage3_clk;
  logic                 stage3_data_clk;
  logic                 stage3_row_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_response        <= 1'b0;
      s3_read            <= 1'b0;
      s3_store           <= 1'b0;
      s3_fill_write      <= 1'b0;
      s3_fill_check      <= 1'b0;
      s3_swb             <= 1'b0;
      s3_alloc           <= 1'b0;
      s3_alloc_out       <= 1'b0;
      s3_commit          <= 1'b0;
      s3_mark            <= 1'b0;
      s3_hold_new        <= 1'b0;
      s3_completed       <= '0;
      s4_completed       <= '0;
      err_tag_corrected  <= 1'b0;
      err_tag_broken     <= 1'b0;
      err_broken_request <= 1'b0;
    end else begin
      s3_response        <= s2_request;
      s3_read            <= read_commit;
      s3_store           <= store_commit;
      s3_fill_write      <= fill_commit | (install_commit & s2_install_write);
      s3_fill_check      <= (fill_commit | install_commit) & s2_complete;
      s3_swb             <= take_commit | readout_commit;
      s3_alloc           <= alloc_valid;
      s3_alloc_out       <= alloc_valid & s2_alloc_out;
      s3_commit          <= op_commit;
      s3_mark            <= mark_valid;
      s3_hold_new        <= s2_hold_new & op_commit;
      s3_completed       <= (fill_commit & s2_complete) ? entry_bit(s2_entry) : '0;
      s4_completed       <= s3_completed;
      err_tag_corrected  <= scrub_commit & s2_scrub_write & ~s2_scrub_double;
      err_tag_broken     <= scrub_commit & s2_scrub_write & s2_scrub_double;
      err_broken_request <= broken_request;
    end
  end

  slc_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (s2_request | s2_take | s2_readout | s2_scrub),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    s3_status         <= status;
    s3_dst            <= s2_src;
    s3_id             <= s2_id;
    s3_entry          <= s2_take ? free_index : s2_entry;
    s3_way            <= s2_way;
    s3_set            <= s2_set;
    s3_beat           <= s2_beat;
    s3_alloc_line     <= s2_alloc_line;
    s3_alloc_out_line <= s2_alloc_out_line;
    s3_mark_way       <= s2_way;
    s3_hold_ways      <= s2_hold_ways;
  end

  slc_clock_gate u_stage3_data_gate (
    .clk       (clk),
    .enable    (s2_write | s2_fill | s2_install),
    .scan_en   (scan_en),
    .gated_clk (stage3_data_clk)
  );

  always_ff @(posedge stage3_data_clk) begin
    s3_wdata <= s2_wdata;
    s3_wstrb <= s2_wstrb;
  end

  slc_clock_gate u_stage3_row_gate (
    .clk       (clk),
    .enable    (s2_tag_intent),
    .scan_en   (scan_en),
    .gated_clk (stage3_row_clk)
  );

  always_ff @(posedge stage3_row_clk) begin
    s3_tag_row[0] <= s2_tag_row[0];
    s3_tag_row[1] <= s2_tag_row[1];
  end

endmodule
