// One 32 KB slice of the shared cache: 64 sets of 8 ways with its pipeline, pending entries and walker.
module slc_slice
  import slc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan insertion connects the chains after synthesis. The RTL leaves them open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // REQUEST FROM THE SWITCH
  input  logic         sreq_valid,
  input  logic [2:0]   sreq_op,
  input  logic [2:0]   sreq_src,
  input  logic [5:0]   sreq_id,
  input  logic [2:0]   sreq_class,
  input  logic [33:0]  sreq_line,
  input  logic [1:0]   sreq_beat,
  input  logic [5:0]   sreq_set,
  input  logic [5:0]   sreq_old_set,
  input  logic [127:0] sreq_wdata,
  input  logic [15:0]  sreq_wstrb,

  // RESPONSE
  output logic         srsp_valid,
  output logic [2:0]   srsp_dst,
  output logic [5:0]   srsp_id,
  output logic [1:0]   srsp_status,
  output logic [127:0] srsp_data,

  // WRITEBACK AND MIGRATION OUT
  output logic         swb_valid,
  output logic [1:0]   swb_kind,
  output logic [3:0]   swb_entry,
  output logic [33:0]  swb_line,
  output logic [2:0]   swb_class,
  output logic [1:0]   swb_beat,
  output logic [127:0] swb_data,
  output logic [15:0]  swb_check,

  // BUFFER CREDITS AND COMPLETIONS
  input  logic         swbc_credit,
  input  logic         swbc_done_valid,
  input  logic [3:0]   swbc_done_entry,

  // MAINTENANCE SLOTS
  output logic         maint_req,
  input  logic         maint_slot,

  // TABLE AND WALKER
  input  logic         cfg_mig_start,
  input  logic [2:0]   cfg_mig_class,
  input  logic [7:0]   cfg_old_base,
  input  logic [3:0]   cfg_old_log2,
  input  logic [7:0]   cfg_new_base,
  input  logic [3:0]   cfg_new_log2,
  input  logic         cfg_clear_broken,
  input  logic         cfg_inject_valid,
  input  logic         cfg_inject_tag,
  input  logic         cfg_inject_double,
  output logic         walk_busy,
  output logic         init_done,

  // ERROR EVENTS
  output logic         err_data_corrected,
  output logic         err_data_uncorrected,
  output logic         err_tag_corrected,
  output logic         err_tag_broken,
  output logic         err_broken_request,
  output logic         err_walk_skip
);

  localparam int N = PENDING_ENTRIES;

  // RESET
  // The reset is retimed once at the slice's clock pin, except in test mode
  // where it comes straight from the pin.
  logic reset_retimed_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_retimed_n <= rst_n;
  end

  assign reset    = test_mode ? ~rst_n : ~reset_retimed_n;
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // NETS
  // ---------------------------------------------------------------------------
  // Stage 0
  logic                   s0_valid;
  logic                   s0_request;
  logic                   s0_read;
  logic                   s0_write;
  logic                   s0_fill;
  logic                   s0_install;
  logic                   s0_bad;
  logic                   s0_take;
  logic                   s0_readout;
  logic                   s0_scrub;
  logic                   s0_init_retry;
  logic                   s0_walk_retry;
  logic                   s0_outranks_two;
  logic                   s0_outranks_one;
  logic                   s0_tag_read;
  logic [SET_BITS-1:0]    s0_set;
  logic [LINE_BITS-1:0]   s0_line;
  logic [2:0]             s0_class;
  logic [2:0]             s0_src;
  logic [ID_BITS-1:0]     s0_id;
  logic [1:0]             s0_beat;
  logic [ENTRY_BITS-1:0]  s0_entry;
  logic [WAY_BITS-1:0]    s0_way;
  logic [DATA_BITS-1:0]   s0_wdata;
  logic [STRB_BITS-1:0]   s0_wstrb;

  // Tag array
  logic                   sweep_active;
  logic [SET_BITS-1:0]    sweep_set;
  logic [511:0]           tag_rows;
  logic                   tag_conflict;
  logic                   tag_write_intent;
  logic                   tag_write_macro;
  logic [SET_BITS-1:0]    tag_write_set;
  logic [511:0]           tag_write_rows;
  logic                   tag_write_enable;

  // Pending entries
  logic [N-1:0]           pend_res_busy;
  logic                   pend_out_busy;
  logic [N-1:0]           pend_fill_match;
  logic [N-1:0]           pend_install_match;
  logic                   pend_res;
  logic                   pend_hold;
  logic                   pend_readout;
  logic                   pend_refused;
  logic [BEATS-1:0]       pend_mask;
  logic [WAY_BITS-1:0]    pend_way;
  logic [LINE_BITS-1:0]   pend_line;
  logic [WAYS-1:0]        held_ways;
  logic                   free_any;
  logic                   free_two;
  logic                   free_three;
  logic [ENTRY_BITS-1:0]  free_index;
  logic                   alloc_valid;
  logic                   alloc_take;
  logic [LINE_BITS-1:0]   alloc_line;
  logic [2:0]             alloc_class;
  logic [2:0]             alloc_src;
  logic [ID_BITS-1:0]     alloc_id;
  logic [SET_BITS-1:0]    alloc_set;
  logic [WAY_BITS-1:0]    alloc_way;
  logic                   alloc_out;
  logic [LINE_BITS-1:0]   alloc_out_line;
  logic [1:0]             alloc_kind;
  logic                   beat_valid;
  logic [ENTRY_BITS-1:0]  beat_entry;
  logic [1:0]             beat_num;
  logic [CHECK_BITS-1:0]  beat_check;
  logic                   beat_complete;
  logic                   beat_alloc;
  logic [SET_BITS-1:0]    beat_alloc_set;
  logic [WAY_BITS-1:0]    beat_alloc_way;
  logic                   beat_refuse;
  logic                   readout_done;
  logic [ENTRY_BITS-1:0]  readout_done_entry;
  logic [1:0]             readout_done_beat;
  logic                   readout_ready;
  logic [ENTRY_BITS-1:0]  readout_entry;
  logic [1:0]             readout_beat;
  logic [SET_BITS-1:0]    readout_set;
  logic [WAY_BITS-1:0]    readout_way;
  logic                   migrate_active;
  logic [4*CHECK_BITS-1:0] entry_check_row;
  logic [LINE_BITS-1:0]   entry_out_line;
  logic [2:0]             entry_class;
  logic [1:0]             entry_kind;

  // Pseudo-LRU and broken ways
  logic [WAYS-1:0]        plru_eligible;
  logic                   plru_touch;
  logic                   plru_touch_hit;
  logic [WAYS-1:0]        plru_hit_way;
  logic [WAYS-1:0]        plru_victim;
  logic                   plru_victim_found;
  logic                   plru_commit;
  logic [WAYS-1:0]        broken_marks;
  logic                   mark_valid;
  logic [SET_BITS-1:0]    mark_set;
  logic [WAY_BITS-1:0]    mark_way;

  // Walker, credits, scrub
  logic                   walk_active;
  logic [2:0]             walk_class;
  logic [SET_BITS-1:0]    walk_set;
  logic [7:0]             walk_new_fixed;
  logic [7:0]             walk_new_mask;
  logic                   cancel_valid;
  logic                   take_ready;
  logic                   take_empty;
  logic [WAYS-1:0]        take_broken;
  logic                   credit_ok;
  logic                   credit_consume;
  logic                   scrub_ready;
  logic [SET_BITS-1:0]    scrub_set;

  // Data array
  logic                   data_read;
  logic [WAY_BITS-1:0]    data_read_way;
  logic [7:0]             data_read_row;
  logic                   check_read;
  logic                   check_read_macro;
  logic [7:0]             check_read_addr;
  logic                   data_conflict;
  logic                   data_write_en;
  logic [WAY_BITS-1:0]    data_write_way;
  logic [7:0]             data_write_row;
  logic [DATA_BITS-1:0]   data_write_data;
  logic                   check_write_en;
  logic                   check_write_store;
  logic                   check_write_macro;
  logic [7:0]             check_write_addr;
  logic [4*CHECK_BITS-1:0] check_write_row;
  logic [4*CHECK_BITS-1:0] check_write_fill_row;
  logic [DATA_BITS-1:0]   current_data;
  logic                   current_forwarded;
  logic                   flip_next;
  logic [CHECK_BITS-1:0]  current_syndrome;
  logic [4*CHECK_BITS-1:0] current_check_row;
  logic [DATA_BITS-1:0]   swb_corrected;
  logic [CHECK_BITS-1:0]  swb_old_check;

  // Port refusals
  logic                   refused_valid;
  logic [LINE_BITS-1:0]   refused_line;
  logic [1:0]             refused_beat;
  logic                   s2_holds_ports;

  // Stage 3
  logic                   s3_response;
  logic [1:0]             s3_status;
  logic [2:0]             s3_dst;
  logic [ID_BITS-1:0]     s3_id;
  logic                   s3_read;
  logic                   s3_store;
  logic                   s3_fill_write;
  logic                   s3_fill_check;
  logic                   s3_swb;
  logic [ENTRY_BITS-1:0]  s3_entry;
  logic [WAY_BITS-1:0]    s3_way;
  logic [SET_BITS-1:0]    s3_set;
  logic [1:0]             s3_beat;
  logic [DATA_BITS-1:0]   s3_wdata;
  logic [STRB_BITS-1:0]   s3_wstrb;

  // ---------------------------------------------------------------------------
  // INPUT STAGE
  // ---------------------------------------------------------------------------
  slc_slice_in u_in (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .sreq_valid    (sreq_valid),
    .sreq_op       (sreq_op),
    .sreq_src      (sreq_src),
    .sreq_id       (sreq_id),
    .sreq_class    (sreq_class),
    .sreq_line     (sreq_line),
    .sreq_beat     (sreq_beat),
    .sreq_set      (sreq_set),
    .sreq_old_set  (sreq_old_set),
    .sreq_wdata    (sreq_wdata),
    .sreq_wstrb    (sreq_wstrb),
    .maint_slot    (maint_slot),
    .maint_req     (maint_req),
    .init_done     (init_done),
    .walk_active   (walk_active),
    .walk_class    (walk_class),
    .walk_set      (walk_set),
    .scrub_ready   (scrub_ready),
    .scrub_set     (scrub_set),
    .readout_ready (readout_ready),
    .readout_entry (readout_entry),
    .readout_beat  (readout_beat),
    .readout_set   (readout_set),
    .readout_way   (readout_way),
    .take_ready    (take_ready),
    .refused_valid  (refused_valid),
    .refused_line   (refused_line),
    .refused_beat   (refused_beat),
    .s2_holds_ports (s2_holds_ports),
    .s0_valid      (s0_valid),
    .s0_request    (s0_request),
    .s0_read       (s0_read),
    .s0_write      (s0_write),
    .s0_fill       (s0_fill),
    .s0_install    (s0_install),
    .s0_bad        (s0_bad),
    .s0_take       (s0_take),
    .s0_readout    (s0_readout),
    .s0_scrub      (s0_scrub),
    .s0_init_retry (s0_init_retry),
    .s0_outranks_two (s0_outranks_two),
    .s0_outranks_one (s0_outranks_one),
    .s0_walk_retry (s0_walk_retry),
    .s0_tag_read   (s0_tag_read),
    .s0_set        (s0_set),
    .s0_line       (s0_line),
    .s0_class      (s0_class),
    .s0_src        (s0_src),
    .s0_id         (s0_id),
    .s0_beat       (s0_beat),
    .s0_entry      (s0_entry),
    .s0_way        (s0_way),
    .s0_wdata      (s0_wdata),
    .s0_wstrb      (s0_wstrb)
  );

  // ---------------------------------------------------------------------------
  // TAG ARRAY
  // ---------------------------------------------------------------------------
  slc_tag_array u_tags (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_request  (s0_tag_read),
    .read_set      (s0_set),
    .write_intent  (tag_write_intent),
    .write_macro   (tag_write_macro),
    .write_set     (tag_write_set),
    .write_rows    (tag_write_rows),
    .write_enable  (tag_write_enable),
    .read_rows     (tag_rows),
    .read_conflict (tag_conflict),
    .init_done     (init_done),
    .sweep_active  (sweep_active),
    .sweep_set     (sweep_set)
  );

  // ---------------------------------------------------------------------------
  // SET STATE
  // ---------------------------------------------------------------------------
  slc_plru u_plru (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_enable  (s0_valid),
    .read_set     (s0_set),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .eligible     (plru_eligible),
    .touch        (plru_touch),
    .touch_hit    (plru_touch_hit),
    .hit_way      (plru_hit_way),
    .victim       (plru_victim),
    .victim_found (plru_victim_found),
    .commit       (plru_commit)
  );

  slc_broken u_broken (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (s0_valid),
    .read_set     (s0_set),
    .read_marks   (broken_marks),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .clear_all    (cfg_clear_broken),
    .mark_valid   (mark_valid),
    .mark_set     (mark_set),
    .mark_way     (mark_way)
  );

  // ---------------------------------------------------------------------------
  // PENDING ENTRIES
  // ---------------------------------------------------------------------------
  slc_pending u_pending (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .match_enable       (s0_valid),
    .match_line         (s0_line),
    .match_class        (s0_class),
    .match_src          (s0_src),
    .match_id           (s0_id),
    .match_set          (s0_set),
    .match_fill         (s0_fill),
    .match_install      (s0_install),
    .res_busy           (pend_res_busy),
    .out_busy           (pend_out_busy),
    .fill_match         (pend_fill_match),
    .install_match      (pend_install_match),
    .entry_res          (pend_res),
    .entry_hold         (pend_hold),
    .entry_readout      (pend_readout),
    .entry_refused      (pend_refused),
    .entry_mask         (pend_mask),
    .entry_way          (pend_way),
    .entry_line         (pend_line),
    .held_ways          (held_ways),
    .free_any           (free_any),
    .free_two           (free_two),
    .free_three         (free_three),
    .free_index         (free_index),
    .alloc_valid        (alloc_valid),
    .alloc_take         (alloc_take),
    .alloc_line         (alloc_line),
    .alloc_class        (alloc_class),
    .alloc_src          (alloc_src),
    .alloc_id           (alloc_id),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .alloc_out          (alloc_out),
    .alloc_out_line     (alloc_out_line),
    .alloc_kind         (alloc_kind),
    .beat_valid         (beat_valid),
    .beat_entry         (beat_entry),
    .beat_num           (beat_num),
    .beat_check         (beat_check),
    .beat_complete      (beat_complete),
    .beat_alloc         (beat_alloc),
    .beat_alloc_set     (beat_alloc_set),
    .beat_alloc_way     (beat_alloc_way),
    .beat_refuse        (beat_refuse),
    .readout_done       (readout_done),
    .readout_done_entry (readout_done_entry),
    .readout_done_beat  (readout_done_beat),
    .cancel_valid       (cancel_valid),
    .cancel_class       (walk_class),
    .cancel_set         (walk_set),
    .new_fixed          (walk_new_fixed),
    .new_mask           (walk_new_mask),
    .done_valid         (swbc_done_valid),
    .done_entry         (swbc_done_entry),
    .credit_ok          (credit_ok),
    .readout_ready      (readout_ready),
    .readout_entry      (readout_entry),
    .readout_beat       (readout_beat),
    .readout_set        (readout_set),
    .readout_way        (readout_way),
    .migrate_active     (migrate_active),
    .read_entry         (s3_entry),
    .read_check_row     (entry_check_row),
    .read_out_line      (entry_out_line),
    .read_class         (entry_class),
    .read_kind          (entry_kind)
  );

  // ---------------------------------------------------------------------------
  // LOOKUP AND COMMIT
  // ---------------------------------------------------------------------------
  slc_lookup u_lookup (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .s0_valid           (s0_valid),
    .s0_request         (s0_request),
    .s0_read            (s0_read),
    .s0_write           (s0_write),
    .s0_fill            (s0_fill),
    .s0_install         (s0_install),
    .s0_bad             (s0_bad),
    .s0_take            (s0_take),
    .s0_readout         (s0_readout),
    .s0_scrub           (s0_scrub),
    .s0_init_retry      (s0_init_retry),
    .s0_walk_retry      (s0_walk_retry),
    .s0_outranks_two    (s0_outranks_two),
    .s0_outranks_one    (s0_outranks_one),
    .s0_set             (s0_set),
    .s0_line            (s0_line),
    .s0_class           (s0_class),
    .s0_src             (s0_src),
    .s0_id              (s0_id),
    .s0_beat            (s0_beat),
    .s0_entry           (s0_entry),
    .s0_way             (s0_way),
    .s0_wdata           (s0_wdata),
    .s0_wstrb           (s0_wstrb),
    .tag_rows           (tag_rows),
    .tag_conflict       (tag_conflict),
    .tag_write_intent   (tag_write_intent),
    .tag_write_macro    (tag_write_macro),
    .tag_write_set      (tag_write_set),
    .tag_write_rows     (tag_write_rows),
    .tag_write_enable   (tag_write_enable),
    .pend_res_busy      (pend_res_busy),
    .pend_out_busy      (pend_out_busy),
    .pend_fill_match    (pend_fill_match),
    .pend_install_match (pend_install_match),
    .pend_res           (pend_res),
    .pend_hold          (pend_hold),
    .pend_readout       (pend_readout),
    .pend_refused       (pend_refused),
    .pend_mask          (pend_mask),
    .pend_way           (pend_way),
    .pend_line          (pend_line),
    .held_ways          (held_ways),
    .free_any           (free_any),
    .free_two           (free_two),
    .free_three         (free_three),
    .free_index         (free_index),
    .alloc_valid        (alloc_valid),
    .alloc_take         (alloc_take),
    .alloc_line         (alloc_line),
    .alloc_class        (alloc_class),
    .alloc_src          (alloc_src),
    .alloc_id           (alloc_id),
    .alloc_set          (alloc_set),
    .alloc_way          (alloc_way),
    .alloc_out          (alloc_out),
    .alloc_out_line     (alloc_out_line),
    .alloc_kind         (alloc_kind),
    .beat_valid         (beat_valid),
    .beat_entry         (beat_entry),
    .beat_num           (beat_num),
    .beat_check         (beat_check),
    .beat_complete      (beat_complete),
    .beat_alloc         (beat_alloc),
    .beat_alloc_set     (beat_alloc_set),
    .beat_alloc_way     (beat_alloc_way),
    .beat_refuse        (beat_refuse),
    .readout_done       (readout_done),
    .readout_done_entry (readout_done_entry),
    .readout_done_beat  (readout_done_beat),
    .plru_eligible      (plru_eligible),
    .plru_touch         (plru_touch),
    .plru_touch_hit     (plru_touch_hit),
    .plru_hit_way       (plru_hit_way),
    .plru_victim        (plru_victim),
    .plru_victim_found  (plru_victim_found),
    .plru_commit        (plru_commit),
    .broken_marks       (broken_marks),
    .mark_valid         (mark_valid),
    .mark_set           (mark_set),
    .mark_way           (mark_way),
    .walk_active        (walk_active),
    .walk_new_fixed     (walk_new_fixed),
    .walk_new_mask      (walk_new_mask),
    .take_empty         (take_empty),
    .take_broken        (take_broken),
    .credit_ok          (credit_ok),
    .credit_consume     (credit_consume),
    .scrub_ready        (scrub_ready),
    .scrub_set          (scrub_set),
    .data_read          (data_read),
    .data_read_way      (data_read_way),
    .data_read_row      (data_read_row),
    .check_read         (check_read),
    .check_read_macro   (check_read_macro),
    .check_read_addr    (check_read_addr),
    .data_conflict      (data_conflict),
    .data_flip_next     (flip_next),
    .inject_valid       (cfg_inject_valid),
    .inject_tag         (cfg_inject_tag),
    .inject_double      (cfg_inject_double),
    .refused_valid      (refused_valid),
    .refused_line       (refused_line),
    .refused_beat       (refused_beat),
    .s2_holds_ports     (s2_holds_ports),
    .s3_response        (s3_response),
    .s3_status          (s3_status),
    .s3_dst             (s3_dst),
    .s3_id              (s3_id),
    .s3_read            (s3_read),
    .s3_store           (s3_store),
    .s3_fill_write      (s3_fill_write),
    .s3_fill_check      (s3_fill_check),
    .s3_swb             (s3_swb),
    .s3_entry           (s3_entry),
    .s3_way             (s3_way),
    .s3_set             (s3_set),
    .s3_beat            (s3_beat),
    .s3_wdata           (s3_wdata),
    .s3_wstrb           (s3_wstrb),
    .err_tag_corrected  (err_tag_corrected),
    .err_tag_broken     (err_tag_broken),
    .err_broken_request (err_broken_request)
  );

  // ---------------------------------------------------------------------------
  // WALKER
  // ---------------------------------------------------------------------------
  slc_walker u_walker (
    .clk            (clk),
    .reset          (reset),
    .cfg_mig_start  (cfg_mig_start),
    .cfg_mig_class  (cfg_mig_class),
    .cfg_old_base   (cfg_old_base),
    .cfg_old_log2   (cfg_old_log2),
    .cfg_new_base   (cfg_new_base),
    .cfg_new_log2   (cfg_new_log2),
    .walk_active    (walk_active),
    .walk_class     (walk_class),
    .walk_set       (walk_set),
    .walk_new_fixed (walk_new_fixed),
    .walk_new_mask  (walk_new_mask),
    .walk_busy      (walk_busy),
    .cancel_valid   (cancel_valid),
    .free_any       (free_any),
    .credit_ok      (credit_ok),
    .take_ready     (take_ready),
    .take_empty     (take_empty),
    .take_broken    (take_broken),
    .migrate_active (migrate_active),
    .err_walk_skip  (err_walk_skip)
  );

  // ---------------------------------------------------------------------------
  // DATA ARRAY
  // ---------------------------------------------------------------------------
  slc_data_array u_data (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_data         (data_read),
    .read_way          (data_read_way),
    .read_row          (data_read_row),
    .read_check        (check_read),
    .read_macro        (check_read_macro),
    .read_check_addr   (check_read_addr),
    .read_conflict     (data_conflict),
    .write_data_en     (data_write_en),
    .write_way         (data_write_way),
    .write_row         (data_write_row),
    .write_data        (data_write_data),
    .write_check_en    (check_write_en),
    .write_check_store (check_write_store),
    .write_macro       (check_write_macro),
    .write_check_addr  (check_write_addr),
    .write_check       (check_write_row),
    .write_fill_check  (check_write_fill_row),
    .current_data      (current_data),
    .current_forwarded (current_forwarded),
    .current_syndrome  (current_syndrome),
    .current_check_row (current_check_row)
  );

  // ---------------------------------------------------------------------------
  // WRITEBACK BUS
  // ---------------------------------------------------------------------------
  slc_evict u_evict (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .swbc_credit    (swbc_credit),
    .consume        (credit_consume),
    .credit_ok      (credit_ok),
    .beat_valid     (s3_swb),
    .beat_entry     (s3_entry),
    .beat_num       (s3_beat),
    .beat_line      (entry_out_line),
    .beat_class     (entry_class),
    .beat_kind      (entry_kind),
    .beat_data      (swb_corrected),
    .beat_check     (swb_old_check),
    .swb_valid      (swb_valid),
    .swb_kind       (swb_kind),
    .swb_entry      (swb_entry),
    .swb_line       (swb_line),
    .swb_class      (swb_class),
    .swb_beat       (swb_beat),
    .swb_data       (swb_data),
    .swb_check      (swb_check)
  );

  // ---------------------------------------------------------------------------
  // OUTPUT STAGE
  // ---------------------------------------------------------------------------
  slc_slice_out u_out (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .s3_response          (s3_response),
    .s3_status            (s3_status),
    .s3_dst               (s3_dst),
    .s3_id                (s3_id),
    .s3_read              (s3_read),
    .s3_store             (s3_store),
    .s3_fill_write        (s3_fill_write),
    .s3_fill_check        (s3_fill_check),
    .s3_swb               (s3_swb),
    .s3_way               (s3_way),
    .s3_set               (s3_set),
    .s3_beat              (s3_beat),
    .s3_wdata             (s3_wdata),
    .s3_wstrb             (s3_wstrb),
    .s3_fill_check_row    (entry_check_row),
    .inject_valid         (cfg_inject_valid),
    .inject_tag           (cfg_inject_tag),
    .inject_double        (cfg_inject_double),
    .current_data         (current_data),
    .current_forwarded    (current_forwarded),
    .current_syndrome     (current_syndrome),
    .current_check_row    (current_check_row),
    .write_data_en        (data_write_en),
    .write_way            (data_write_way),
    .write_row            (data_write_row),
    .write_data           (data_write_data),
    .write_check_en       (check_write_en),
    .write_check_store    (check_write_store),
    .write_macro          (check_write_macro),
    .write_check_addr     (check_write_addr),
    .write_check          (check_write_row),
    .write_fill_check     (check_write_fill_row),
    .flip_next            (flip_next),
    .swb_corrected        (swb_corrected),
    .swb_old_check        (swb_old_check),
    .srsp_valid           (srsp_valid),
    .srsp_dst             (srsp_dst),
    .srsp_id              (srsp_id),
    .srsp_status          (srsp_status),
    .srsp_data            (srsp_data),
    .err_data_corrected   (err_data_corrected),
    .err_data_uncorrected (err_data_uncorrected)
  );

endmodule
