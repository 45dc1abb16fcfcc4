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
  input  logic [2:0]             refused_src,
  input  logic [LINE_BITS-1:0]   refused_line,
  input  logic [1:0]             refused_beat,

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
  output logic                   s0_waited,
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
  logic [NUM_PORTS-1:0]   waiting;
  logic [LINE_BITS-1:0]   waiting_line [NUM_PORTS];
  logic [1:0]             waiting_beat [NUM_PORTS];
  logic [NUM_PORTS-1:0]   arrived;
  logic                   in_waited;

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
  // Each port keeps the first of its requests that was refused for a macro
  // port and not yet sent again. The entry is spent when that request comes
  // back, whatever it then meets, and a later refusal arms it again.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_waiting
    logic arm;

    assign arm        = refused_valid & (refused_src == 3'(p)) & ~waiting[p];
    assign arrived[p] = sreq_valid & (sreq_src == 3'(p)) & waiting[p]
                      & (sreq_line == waiting_line[p]) & (sreq_beat == waiting_beat[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting[p] <= 1'b0;
      end else if (arm) begin
        waiting[p] <= 1'b1;
      end else if (arrived[p]) begin
        waiting[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arm) begin
        waiting_line[p] <= refused_line;
        waiting_beat[p] <= refused_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_waited <= 1'b0;
    end else begin
      in_waited <= |arrived;
    end
  end

  // MAINTENANCE ARBITRATION
  // One maintenance operation is in flight at a time, from the slot until it
  // commits two cycles later, so every choice sees the result of the last one.
  assign maint_busy   = in_maint | maint_stage1 | maint_stage2;
  assign pick_scrub   = scrub_ready;
  assign pick_readout = ~scrub_ready & readout_ready;
  assign pick_take    = ~scrub_ready & ~readout_ready & take_ready;
  assign pick_any     = pick_scrub | pick_readout | pick_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_maint     <= 1'b0;
      maint_stage1 <= 1'b0;
      maint_stage2 <= 1'b0;
      maint_req    <= 1'b0;
    end else begin
      in_maint     <= maint_slot & ~sreq_valid & pick_any & ~maint_busy & init_done;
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
  assign s0_waited     = in_waited;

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
