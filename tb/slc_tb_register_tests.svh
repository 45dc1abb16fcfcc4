  // REGISTER ACCESS RULES
  // One transfer with its size and kind given, judged by the caller.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, bit idle,
                              output bit error, output logic [31:0] rdata);
    int     index;
    longint start;
    index = bench::ahb_submit(write, address, wdata);
    ahb_cmd[index].size = size;
    ahb_cmd[index].idle = idle;
    start = cycle;
    while (!ahb_cmd[index].done) begin
      @(posedge clk_fabric);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("AHB transfer to %h never finished", address));
        break;
      end
    end
    if (ahb_cmd[index].abandoned) begin
      bench::fail($sformatf("AHB transfer to %h abandoned", address));
    end
    error = ahb_cmd[index].error;
    rdata = ahb_cmd[index].rdata;
  endtask

  task automatic expect_refused(bit write, logic [11:0] address, logic [2:0] size, string what);
    bit          error;
    logic [31:0] data;
    ahb_transfer(write, address, 32'h0000_0a5a, size, 1'b0, error, data);
    if (!error) begin
      bench::fail($sformatf("%s at %h answered OKAY where ERROR is required", what, address));
    end
  endtask

  task automatic case_register_access();
    bit          error;
    logic [31:0] data;
    logic [31:0] written;
    int          write_index;
    int          read_index;
    int          other_index;

    bench::note("case register_illegal_access");
    expect_refused(1'b0, 12'h030, 3'd2, "read of an unmapped word");
    expect_refused(1'b1, 12'h03c, 3'd2, "write of an unmapped word");
    expect_refused(1'b0, 12'h05c, 3'd2, "read of an unmapped word");
    expect_refused(1'b0, 12'h080, 3'd2, "read above the register map");
    expect_refused(1'b1, 12'h404, 3'd2, "write above the register map");
    expect_refused(1'b0, 12'hffc, 3'd2, "read above the register map");
    expect_refused(1'b1, 12'h002, 3'd2, "misaligned write");
    expect_refused(1'b0, 12'h061, 3'd2, "misaligned read");
    expect_refused(1'b1, REG_CLASS, 3'd0, "byte write");
    expect_refused(1'b1, REG_CLASS + 12'h4, 3'd1, "halfword write");
    expect_refused(1'b0, REG_STATUS, 3'd1, "halfword read");
    expect_refused(1'b0, REG_CLASS, 3'd3, "doubleword read");
    expect_refused(1'b1, REG_STATUS, 3'd2, "write to STATUS");
    expect_refused(1'b1, REG_DATA_CORRECTED, 3'd2, "write to a counter");
    expect_refused(1'b1, REG_AXI_ERRORS, 3'd2, "write to a counter");
    expect_refused(1'b1, REG_ACTIVE + 12'h8, 3'd2, "write to ACTIVE_2");
    check_class(0);
    check_class(1);
    check_class(2);

    bench::note("case register_write_only_read");
    for (int k = 0; k < 3; k++) begin
      logic [11:0] address;
      address = (k == 0) ? REG_COMMIT : ((k == 1) ? REG_CLEAR_BROKEN : REG_INJECT);
      ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, error, data);
      if (error || data != 32'h0) begin
        bench::fail($sformatf("read of write-only %h answered %0d with %h, not OKAY with zero", address, error, data));
      end
    end

    bench::note("case register_idle_transfer");
    ahb_transfer(1'b1, REG_CLASS + 12'h14, model::entry_word(8'd0, 4'd3), 3'd2, 1'b1, error, data);
    if (error) begin
      bench::fail("IDLE transfer answered ERROR");
    end
    ahb_transfer(1'b1, REG_COMMIT, 32'h5, 3'd2, 1'b1, error, data);
    if (error) begin
      bench::fail("IDLE transfer answered ERROR");
    end
    check_class(5);
    expect_idle_table();

    // The read is queued with the write, so its address phase falls in the write's data phase.
    bench::note("case register_read_in_write_data_phase");
    for (int round = 0; round < 2; round++) begin
      written = (round == 0) ? model::entry_word(8'd176, 4'd4) : model::entry_word(shadow_base[5], shadow_log2[5]);
      write_index = bench::ahb_submit(1'b1, REG_CLASS + 12'h14, written);
      read_index = bench::ahb_submit(1'b0, REG_CLASS + 12'h14, '0);
      other_index = bench::ahb_submit(1'b0, REG_CLASS + 12'h18, '0);
      while (!ahb_cmd[other_index].done) begin
        @(posedge clk_fabric);
      end
      if (ahb_cmd[write_index].error || ahb_cmd[read_index].error || ahb_cmd[other_index].error) begin
        bench::fail("CLASS access answered ERROR");
      end
      if (ahb_cmd[read_index].rdata[11:0] != written[11:0]) begin
        bench::fail($sformatf("CLASS_5 read behind its write returned %h, not %h", ahb_cmd[read_index].rdata,
                              written));
      end
      if (ahb_cmd[other_index].rdata[11:0] != model::entry_word(shadow_base[6], shadow_log2[6])[11:0]) begin
        bench::fail($sformatf("CLASS_6 read behind a CLASS_5 write returned %h", ahb_cmd[other_index].rdata));
      end
      if (round == 0) begin
        check_class(6);
        reg_expect(REG_CLASS + 12'h14, written, 32'h0fff);
      end
    end
    check_table();
  endtask

  // COPY AFTER A CACHE RESET
  // The model's copy takes every shadow entry, and one that COMMIT would refuse becomes the
  // reset value.
  function automatic void copy_table();
    model::cache_reset();
    counters_cleared();
    status_class = 0;
  endfunction

  // A cache reset of minimum length, asserted just after a rising edge of clk_fabric.
  task automatic cache_reset_at_fabric_edge();
    @(posedge clk_fabric);
    #0.05;
    rst_cache_n = 1'b0;
    #(cache_period * real'(CACHE_RESET_CYCLES));
    rst_cache_n = 1'b1;
    copy_table();
  endtask

  task automatic case_copy_cycles();
    logic [31:0] data;
    logic [31:0] entry_old;
    logic [31:0] entry_new;
    int          write_index;
    int          status_read;
    int          first_status;

    // An invalid shadow entry is replaced by the reset value
    bench::note("case copy_invalid_entry");
    set_shadow(6, 8'd200, 4'd5);
    cache_reset_at_fabric_edge();
    wait_open(4000);
    check_table();

    // A CLASS write waits for the copy, so the copy takes the old entry
    bench::note("case copy_access_cycles");
    for (int offset = 0; offset < 16; offset++) begin
      entry_old = model::entry_word(shadow_base[5], shadow_log2[5]);
      if (shadow_base[5] == 8'd176) begin
        entry_new = model::entry_word(RESET_BASE_STEP * 8'd5, RESET_LOG2);
      end else begin
        entry_new = model::entry_word(8'd176, 4'd4);
      end
      cache_reset_at_fabric_edge();
      repeat (offset) @(posedge clk_fabric);
      write_index = bench::ahb_submit(1'b1, REG_CLASS + 12'h14, entry_new);
      status_read = bench::ahb_submit(1'b0, REG_STATUS, '0);
      while (!ahb_cmd[status_read].done) begin
        @(posedge clk_fabric);
      end
      if (ahb_cmd[write_index].error || ahb_cmd[write_index].abandoned) begin
        bench::fail($sformatf("CLASS_5 write %0d cycles after a cache reset was not taken", offset));
      end
      if (ahb_cmd[status_read].abandoned) begin
        bench::fail($sformatf("STATUS read %0d cycles after a cache reset abandoned", offset));
      end else if (!ahb_cmd[status_read].error && ahb_cmd[status_read].rdata[0]) begin
        bench::fail($sformatf("STATUS %h after a cache reset shows a migration", ahb_cmd[status_read].rdata));
      end
      shadow_base[5] = entry_new[7:0];
      shadow_log2[5] = entry_new[11:8];
      wait_open(4000);
      reg_read(REG_ACTIVE + 12'h14, 0, data);
      if (data[11:0] != entry_old[11:0] && data[11:0] != entry_new[11:0]) begin
        bench::fail($sformatf("ACTIVE_5 %h is neither the old entry %h nor the new %h", data, entry_old, entry_new));
      end else if (ahb_cmd[write_index].wait_states > 0 && data[11:0] != entry_old[11:0]) begin
        bench::fail($sformatf("ACTIVE_5 %h took a CLASS_5 write that waited for the copy", data));
      end
      active_base[5] = data[7:0];
      active_log2[5] = data[11:8];
    end
    check_class(5);
    check_class(6);

    // A cache reset in each cycle of the copy that the reset before it started, with STATUS reads
    // queued through them
    bench::note("case copy_reset_cycles");
    cache_reset_at_fabric_edge();
    first_status = ahb_cmd.size();
    for (int offset = 0; offset < 30; offset++) begin
      for (int k = 0; k < 3; k++) begin
        status_read = bench::ahb_submit(1'b0, REG_STATUS, '0);
      end
      #(cache_period * real'(offset));
      rst_cache_n = 1'b0;
      #(cache_period * real'(CACHE_RESET_CYCLES));
      rst_cache_n = 1'b1;
      copy_table();
    end
    wait_open(4000);
    while (!ahb_cmd[status_read].done) begin
      @(posedge clk_fabric);
    end
    for (int index = first_status; index < ahb_cmd.size(); index++) begin
      if (ahb_cmd[index].abandoned || !ahb_cmd[index].done) begin
        bench::fail($sformatf("STATUS read %0d through the cache resets not finished", index - first_status));
      end else if (!ahb_cmd[index].error && ahb_cmd[index].rdata[0]) begin
        bench::fail($sformatf("STATUS %h through a cache reset shows a migration", ahb_cmd[index].rdata));
      end
    end
    expect_idle_table();
    check_table();

    set_shadow(6, RESET_BASE_STEP * 8'd6, RESET_LOG2);
    set_shadow(5, RESET_BASE_STEP * 8'd5, RESET_LOG2);
    cache_reset_at_fabric_edge();
    wait_open(4000);
    check_table();
    case_copy_every_bit();
  endtask

  // Every bit of every entry crosses to the cache side at both values. Base bits 1 and 0 can only
  // be set in an entry that the copy refuses, and a copy that lost one of them would take it.
  task automatic case_copy_every_bit();
    localparam int PATTERNS = 5;
    logic [7:0] bases [PATTERNS] = '{8'hfc, 8'h80, 8'h00, 8'h01, 8'h02};
    logic [3:0] sizes [PATTERNS] = '{4'd2, 4'd7, 4'd8, 4'd2, 4'd2};

    bench::note("case copy_every_bit");
    for (int k = 0; k <= PATTERNS; k++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (k < PATTERNS) begin
          set_shadow(c, bases[k], sizes[k]);
        end else begin
          set_shadow(c, RESET_BASE_STEP * 8'(c), RESET_LOG2);
        end
        active_base[c] = shadow_base[c];
        active_log2[c] = shadow_log2[c];
      end
      cache_reset_at_fabric_edge();
      wait_open(4000);
      check_table();
    end
  endtask

  // WRITEBACKS DURING A MIGRATION
  // Class 5 moves with every line dirty while the first ports evict dirty lines of their own classes.
  // AXI stalls let B responses pile up and then arrive one a cycle, so that a line can finish its
  // install in the cycle in which another line of the same slice gets its B response.
  task automatic migrate_under_writebacks(logic [7:0] base, logic [3:0] log2, int traffic_ports);
    bit walking;
    walking = 1'b1;
    fork
      begin
        remap(5, base, log2);
        wait_walk(40000);
        walking = 1'b0;
      end
      begin
        while (walking) begin
          tick(60 + bench::random_below(60));
          axi_stall = 1'b1;
          tick(40 + bench::random_below(80));
          axi_stall = 1'b0;
        end
      end
      begin
        while (walking) begin
          for (int p = 0; p < traffic_ports; p++) begin
            if (port_queue[p].size() < 8) begin
              random_traffic(p, p, 8, 0, 8, 12, 60, 0);
            end
          end
          @(posedge clk_cache);
        end
      end
    join
    wait_idle(20000);
  endtask

  task automatic case_migration_writebacks();
    int index;

    bench::note("case migration_writebacks");
    awready_percent = 70;
    wready_percent  = 70;
    bdelay_max      = 24;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 32; s++) begin
        index = write_line_beat(s % NUM_PORTS, class_line(5, k, s), k % 4, 5, bench::random_beat(), 16'hffff);
        txn[index].random_fill = 1'b1;
      end
    end
    wait_idle(20000);

    // Every line moves and finds room
    migrate_under_writebacks(8'd128, 4'd6, 2);
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 32; s++) begin
        index = read_line_beat(s % NUM_PORTS, class_line(5, k, s), k % 4, 5);
        txn[index].random_fill = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      sweep_lines(p, p, 0, 8, 12);
    end
    wait_idle(20000);
    awready_percent = 100;
    wready_percent  = 100;
    bdelay_max      = 0;
  endtask

  // TAG INJECTION ON A REFUSED STORE
  // The injection lands on the dirty-bit update of the first store to a clean line. Here that store
  // comes two cycles after a store to a dirty line of the same slice, whose check-row write then
  // holds the check macro. When both lines share a macro, the first store is refused after the
  // store behind it has already read the injected entry. The port holds its responses, so the scrub
  // that this starts reads the row, still clean, before the store is sent again.
  task automatic case_tag_injection_refused();
    localparam int ATTEMPTS = 8;
    bit            error;
    int            index;
    line_address_t clean_line;
    line_address_t dirty_line;
    line_address_t other_line;

    bench::note("case tag_injection_refused");
    other_line = class_line(6, 0, 1);
    warm_lines(1, 6, other_line, 1);
    for (int k = 0; k < ATTEMPTS; k++) begin
      warm_lines(1, 6, class_line(6, k, 4), 1);
      index = write_line_beat(2, class_line(6, k, 8), 0, 6, bench::random_beat(), 16'hffff);
      txn[index].random_fill = 1'b1;
    end
    wait_idle(4000);

    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      clean_line = class_line(6, attempt, 4);
      dirty_line = class_line(6, attempt, 8);
      reg_write(REG_INJECT, inject_word(0, 1'b1, 1'b0), 0, error);
      rsp_hold[0] = 1'b1;
      index = write_line_beat(0, dirty_line, 2, 6, bench::random_beat(), 16'hffff);
      index = read_line_beat(0, other_line, 0, 6);
      index = write_line_beat(0, clean_line, 0, 6, bench::random_beat(), 16'hffff);
      index = write_line_beat(0, clean_line, 1, 6, bench::random_beat(), 16'hffff);
      tick(40);
      rsp_hold[0] = 1'b0;
      wait_idle(4000);
    end

    // Reading every line back finds and scrubs each entry that was written with the error
    for (int k = 0; k < ATTEMPTS; k++) begin
      for (int b = 0; b < 4; b++) begin
        index = read_line_beat(2, class_line(6, k, 4), b, 6);
        index = read_line_beat(3, class_line(6, k, 8), b, 6);
      end
    end
    wait_idle(8000);
    counter_high[2] = counter_high[2] + ATTEMPTS;
    check_counters();
  endtask
