// Crossing registers in the channel beside one slice, toward the slice and back to the hub.
module slc_channel
  import slc_pkg::*;
  import slc_hub_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  hub_rst_n,     // the hub's own reset, for the stage at the hub end

  // RESET CHAIN
  input  logic                  rst_in_n,      // from the hub or from the lane to the west
  output logic                  rst_next_n,    // to the lane to the east
  output logic                  lane_rst_n,    // this lane's channel registers
  output logic                  slice_rst_n,   // this lane's slice

  // FROM THE HUB
  input  logic                  request_valid,
  input  logic                  request_maint_slot,
  input  slice_request_t        request,
  input  slice_config_t         config_in,
  input  logic                  clear_broken,
  input  logic                  inject_valid,
  input  logic                  inject_tag,
  input  logic                  inject_double,
  input  logic                  credit,
  input  logic                  done_valid,
  input  logic [ENTRY_BITS-1:0] done_entry,

  // TO THE HUB
  output logic                  response_valid,
  output slice_response_t       response,
  output logic                  maint_req,
  output logic                  walk_busy,
  output logic                  init_done,
  output slice_errors_t         errors,

  // SLICE REQUEST PINS
  output logic                  sreq_valid,
  output logic [2:0]            sreq_op,
  output logic [2:0]            sreq_src,
  output logic [ID_BITS-1:0]    sreq_id,
  output logic [2:0]            sreq_class,
  output logic [LINE_BITS-1:0]  sreq_line,
  output logic [1:0]            sreq_beat,
  output logic [SET_BITS-1:0]   sreq_set,
  output logic [SET_BITS-1:0]   sreq_old_set,
  output logic [DATA_BITS-1:0]  sreq_wdata,
  output logic [STRB_BITS-1:0]  sreq_wstrb,
  output logic                  maint_slot,
  output logic                  swbc_credit,
  output logic                  swbc_done_valid,
  output logic [ENTRY_BITS-1:0] swbc_done_entry,
  output logic                  cfg_mig_start,
  output logic [2:0]            cfg_mig_class,
  output logic [7:0]            cfg_old_base,
  output logic [3:0]            cfg_old_log2,
  output logic [7:0]            cfg_new_base,
  output logic [3:0]            cfg_new_log2,
  output logic                  cfg_clear_broken,
  output logic                  cfg_inject_valid,
  output logic                  cfg_inject_tag,
  output logic                  cfg_inject_double,

  // SLICE RESPONSE PINS
  input  logic                  srsp_valid,
  input  logic [2:0]            srsp_dst,
  input  logic [ID_BITS-1:0]    srsp_id,
  input  logic [1:0]            srsp_status,
  input  logic [DATA_BITS-1:0]  srsp_data,
  input  logic                  slice_maint_req,
  input  logic                  slice_walk_busy,
  input  logic                  slice_init_done,
  input  logic                  err_data_corrected,
  input  logic                  err_data_uncorrected,
  input  logic                  err_tag_corrected,
  input  logic                  err_tag_broken,
  input  logic                  err_broken_request,
  input  logic                  err_walk_skip
);

  slice_request_t  request_q;
  slice_response_t response_q;
  logic            credit_forward;
  logic            hub_mig_start;
  logic [2:0]      hub_mig_class;
  logic [7:0]      hub_old_base;
  logic [3:0]      hub_old_log2;
  logic [7:0]      hub_new_base;
  logic [3:0]      hub_new_log2;
  logic            hub_clear_broken;
  logic            hub_inject_valid;
  logic            hub_inject_tag;
  logic            hub_inject_double;

  // LANE RESET
  // Lane k has NUM_SLICES - k stages after the chain reaches it, so every lane
  // and slice leaves reset NUM_SLICES cycles after the hub. No hop of the chain
  // is longer than one slice and its channel.
  slc_reset_pipe #(
    .DEPTH (NUM_SLICES - LANE)
  ) u_reset_pipe (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    .test_mode   (test_mode),
    .rst_next_n  (rst_next_n),
    .lane_rst_n  (lane_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // FORWARD CONTROL
  // A returned credit takes a second register, which stands at the slice's
  // pin. The forward registers of the last lane stand a slice away from it,
  // and a credit that arrives a cycle later only delays the next readout.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sreq_valid <= 1'b0;
      maint_slot <= 1'b0;
      credit_forward <= 1'b0;
      swbc_credit <= 1'b0;
      swbc_done_valid <= 1'b0;
    end else begin
      sreq_valid <= request_valid;
      maint_slot <= request_maint_slot;
      credit_forward <= credit;
      swbc_credit <= credit_forward;
      swbc_done_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    swbc_done_entry <= done_entry;
  end

  // FORWARD REQUEST
  logic request_clk;

  slc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= request;
  end

  assign sreq_op = request_q.op;
  assign sreq_src = request_q.src;
  assign sreq_id = request_q.id;
  assign sreq_class = request_q.class_index;
  assign sreq_line = request_q.line;
  assign sreq_beat = request_q.beat;
  assign sreq_set = request_q.set;
  assign sreq_old_set = request_q.old_set;
  assign sreq_wdata = request_q.wdata;
  assign sreq_wstrb = request_q.wstrb;

  // FORWARD CONFIGURATION AND COMMANDS
  // The class table's outputs cross in two stages. The hub_ registers are
  // placed at the hub end of the lanes, and the cfg_ registers with the
  // lane's other forward registers. The class table holds the remap view
  // back a cycle to match the extra stage.
  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      hub_mig_start <= 1'b0;
      hub_clear_broken <= 1'b0;
      hub_inject_valid <= 1'b0;
    end else begin
      hub_mig_start <= config_in.mig_start;
      hub_clear_broken <= clear_broken;
      hub_inject_valid <= inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    hub_inject_tag <= inject_tag;
    hub_inject_double <= inject_double;
  end

  logic config_clk;

  slc_clock_gate u_hub_config_gate (
    .clk       (clk),
    .enable    (config_in.mig_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    hub_mig_class <= config_in.mig_class;
    hub_old_base <= config_in.old_base;
    hub_old_log2 <= config_in.old_log2;
    hub_new_base <= config_in.new_base;
    hub_new_log2 <= config_in.new_log2;
  end

  // The second stage has neither a reset nor a clock gate, so that only
  // repeaters stand on the hop from the hub end. Its pulses clear a cycle
  // after the hub's reset asserts, long before the slice leaves its own
  // reset. The entries copy a stage that changes only at a commit, so they
  // hold from the pulse to the end of the walk.
  always_ff @(posedge clk) begin
    cfg_mig_start <= hub_mig_start;
    cfg_mig_class <= hub_mig_class;
    cfg_old_base <= hub_old_base;
    cfg_old_log2 <= hub_old_log2;
    cfg_new_base <= hub_new_base;
    cfg_new_log2 <= hub_new_log2;
    cfg_clear_broken <= hub_clear_broken;
    cfg_inject_valid <= hub_inject_valid;
    cfg_inject_tag <= hub_inject_tag;
    cfg_inject_double <= hub_inject_double;
  end

  // RETURN CONTROL
  // These registers have no reset, because they may sit far from this lane's
  // reset stages. They copy slice outputs that the slice's own reset clears
  // seven cycles after the hub's reset asserts, long before the hub leaves it.
  always_ff @(posedge clk) begin
    response_valid <= srsp_valid;
    maint_req <= slice_maint_req;
    walk_busy <= slice_walk_busy;
    init_done <= slice_init_done;
    errors.data_corrected <= err_data_corrected;
    errors.data_uncorrected <= err_data_uncorrected;
    errors.tag_corrected <= err_tag_corrected;
    errors.tag_broken <= err_tag_broken;
    errors.broken_request <= err_broken_request;
    errors.walk_skip <= err_walk_skip;
  end

  // RETURN RESPONSE
  logic response_clk;

  slc_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (srsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_q.dst <= srsp_dst;
    response_q.id <= srsp_id;
    response_q.status <= srsp_status;
    response_q.data <= srsp_data;
  end

  assign response = response_q;

endmodule
