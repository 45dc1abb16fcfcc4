// Active class table, migration state and the cache-domain registers.
module slc_class_table
  import slc_pkg::*;
  import slc_hub_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // TABLE TRANSFERS
  input  logic                          xfer_valid,
  input  logic [1:0]                    xfer_kind,
  input  logic [4:0]                    xfer_addr,
  input  logic [95:0]                   xfer_data,
  output logic                          xfer_error,
  output logic [31:0]                   xfer_rdata,
  output logic                          table_loaded,

  // SLICES
  input  logic [NUM_SLICES-1:0]         walk_busy,
  input  logic [NUM_SLICES-1:0]         init_done,
  input  logic [NUM_COUNTERS-1:0][31:0] counts,
  output remap_table_t                  table_view,
  output slice_config_t                 slice_config,
  output logic                          clear_broken,
  output logic [NUM_SLICES-1:0]         inject_valid,
  output logic                          inject_tag,
  output logic                          inject_double,
  output logic                          ports_open
);

  logic [7:0]                      active_base [NUM_CLASSES];
  logic [3:0]                      active_log2 [NUM_CLASSES];
  logic [SET_BITS-1:0]             view_set_base [NUM_CLASSES];
  logic [SET_BITS-1:0]             view_set_mask [NUM_CLASSES];
  logic [NUM_CLASSES*SET_BITS-1:0] set_base_bits;
  logic [NUM_CLASSES*SET_BITS-1:0] set_mask_bits;
  logic [NUM_COUNTERS*32-1:0]      count_bits;
  logic                                 view_migrating;
  logic [2:0]                           view_migrating_class;
  logic [SET_BITS-1:0]                  view_old_set_base;
  logic [SET_BITS-1:0]                  view_old_set_mask;
  logic [NUM_SLICES-1:0]       walk_seen;
  logic                        migrating;
  logic [2:0]                  migrating_class;

  logic        commit;
  logic        commit_refused;
  logic        copy;
  logic [2:0]  commit_class;
  logic [7:0]  commit_base;
  logic [3:0]  commit_log2;
  logic        migration_done;

  // TRANSFER DECODE
  assign commit = xfer_valid && (xfer_kind == XFER_COMMIT);
  assign commit_refused = !ports_open || migrating;
  assign copy = xfer_valid && (xfer_kind == XFER_COPY) && !table_loaded;
  assign commit_base = xfer_data[7:0];
  assign commit_log2 = xfer_data[11:8];
  assign commit_class = xfer_data[14:12];

  // ACTIVE TABLE
  // The copy takes every shadow entry, and one that COMMIT would refuse is replaced by the class's reset value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        active_base[c] <= RESET_BASE_STEP * 8'(c);
        active_log2[c] <= RESET_LOG2;
      end
      table_loaded <= 1'b0;
    end else if (copy) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (entry_valid(xfer_data[12*c +: 8], xfer_data[12*c+8 +: 4])) begin
          active_base[c] <= xfer_data[12*c +: 8];
          active_log2[c] <= xfer_data[12*c+8 +: 4];
        end
      end
      table_loaded <= 1'b1;
    end else if (commit && !commit_refused) begin
      active_base[commit_class] <= commit_base;
      active_log2[commit_class] <= commit_log2;
    end
  end

  // MIGRATION
  // The migration ends once every slice has raised walk_busy and dropped it again.
  assign migration_done = migrating && (&walk_seen) && !(|walk_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrating <= 1'b0;
      migrating_class <= '0;
      walk_seen <= '0;
    end else if (commit && !commit_refused) begin
      migrating <= 1'b1;
      migrating_class <= commit_class;
      walk_seen <= '0;
    end else begin
      walk_seen <= walk_seen | walk_busy;
      if (migration_done) begin
        migrating <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_config.mig_start <= 1'b0;
    end else begin
      slice_config.mig_start <= commit && !commit_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !commit_refused) begin
      slice_config.mig_class <= commit_class;
      slice_config.old_base <= active_base[commit_class];
      slice_config.old_log2 <= active_log2[commit_class];
      slice_config.new_base <= commit_base;
      slice_config.new_log2 <= commit_log2;
    end
  end

  // REMAP VIEW
  // The view takes a commit from slice_config, a cycle after the active
  // table, because the start pulse crosses two channel stages and must still
  // reach every slice a cycle ahead of the first request with the new set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        view_set_base[c] <= SET_BITS'((RESET_BASE_STEP * 8'(c)) >> 2);
        view_set_mask[c] <= set_mask_of(RESET_LOG2);
      end
    end else if (copy) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (entry_valid(xfer_data[12*c +: 8], xfer_data[12*c+8 +: 4])) begin
          view_set_base[c] <= xfer_data[12*c+2 +: SET_BITS];
          view_set_mask[c] <= set_mask_of(xfer_data[12*c+8 +: 4]);
        end
      end
    end else if (slice_config.mig_start) begin
      view_set_base[slice_config.mig_class] <= slice_config.new_base[7:2];
      view_set_mask[slice_config.mig_class] <= set_mask_of(slice_config.new_log2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_migrating <= 1'b0;
    end else if (slice_config.mig_start) begin
      view_migrating <= 1'b1;
    end else if (migration_done) begin
      view_migrating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_config.mig_start) begin
      view_migrating_class <= slice_config.mig_class;
      view_old_set_base <= slice_config.old_base[7:2];
      view_old_set_mask <= set_mask_of(slice_config.old_log2);
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_view
    assign set_base_bits[c*SET_BITS +: SET_BITS] = view_set_base[c];
    assign set_mask_bits[c*SET_BITS +: SET_BITS] = view_set_mask[c];
  end

  assign table_view.set_base = set_base_bits;
  assign table_view.set_mask = set_mask_bits;
  assign table_view.migrating = view_migrating;
  assign table_view.migrating_class = view_migrating_class;
  assign table_view.old_set_base = view_old_set_base;
  assign table_view.old_set_mask = view_old_set_mask;

  // COMMANDS TO THE SLICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_broken <= 1'b0;
      inject_valid <= '0;
    end else begin
      clear_broken <= xfer_valid && (xfer_kind == XFER_WRITE) && (xfer_addr == REG_CLEAR_BROKEN);
      inject_valid <= NUM_SLICES'(xfer_valid && (xfer_kind == XFER_WRITE) && (xfer_addr == REG_INJECT)) << xfer_data[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_valid && (xfer_kind == XFER_WRITE) && (xfer_addr == REG_INJECT)) begin
      inject_tag <= xfer_data[2];
      inject_double <= xfer_data[3];
    end
  end

  // PORTS OPEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= table_loaded && (&init_done);
    end
  end

  // REGISTER READ
  assign xfer_error = commit && commit_refused;
  assign count_bits = counts;

  always_comb begin
    xfer_rdata = '0;
    if (xfer_addr == REG_STATUS) begin
      xfer_rdata = {27'd0, ports_open, migrating_class, migrating};
    end else if (xfer_addr >= REG_DATA_CORRECTED && xfer_addr <= REG_AXI_ERRORS) begin
      xfer_rdata = count_bits[32*(xfer_addr - REG_DATA_CORRECTED) +: 32];
    end else if (xfer_addr >= REG_ACTIVE_FIRST) begin
      xfer_rdata = {20'd0, active_log2[3'(xfer_addr - REG_ACTIVE_FIRST)], active_base[3'(xfer_addr - REG_ACTIVE_FIRST)]};
    end
  end

endmodule
