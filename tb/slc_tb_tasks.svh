  // COUNTER EXPECTATIONS
  // Ranges that the error counters must fall in at the end of a run, cleared by a cache reset.
  localparam int COUNTERS = 7;
  int counter_low  [COUNTERS] = '{0, 0, 0, 0, 0, 0, 0};
  int counter_high [COUNTERS] = '{0, 0, 0, 0, 0, 0, 0};
  string counter_name [COUNTERS] = '{"DATA_CORRECTED", "DATA_UNCORRECTED", "TAG_CORRECTED", "TAG_BROKEN",
                                      "BROKEN_REQUESTS", "WALK_SKIPS", "AXI_ERRORS"};

  // MIGRATION CLASS
  // STATUS[3:1] names the class of the current or last migration and reads 0 after a cache reset.
  // Negative where the bench cannot know it.
  int status_class = 0;

  // TIME
  task automatic tick(int count);
    repeat (count) @(posedge clk_cache);
  endtask

  function automatic bit ports_busy();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (open_txns[p] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void show_open(int count);
    int shown;
    shown = 0;
    foreach (txn[i]) begin
      if (!txn[i].done && shown < count) begin
        $display("NOTE open: port %0d txn %0d op %0d addr %h class %0d tries %0d retries %0d", txn[i].port, i,
                 txn[i].op, txn[i].address, txn[i].class_id, txn[i].tries, txn[i].retries);
        shown = shown + 1;
      end
    end
  endfunction

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (ports_busy()) begin
      @(posedge clk_cache);
      if (cycle - start > limit) begin
        bench::fail($sformatf("requests still open after %0d cycles", limit));
        show_open(8);
        return;
      end
    end
  endtask

  task automatic wait_txn(int index, int limit);
    longint start;
    start = cycle;
    while (!txn[index].done) begin
      @(posedge clk_cache);
      if (cycle - start > limit) begin
        bench::fail($sformatf("transaction %0d open after %0d cycles", index, limit));
        return;
      end
    end
  endtask

  function automatic longint total_ok();
    longint sum;
    sum = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sum = sum + answered_ok[p];
    end
    return sum;
  endfunction

  // ADDRESSES
  // Each class has its own address region, so a line is cached under one class only. The offset
  // fixes the line modulo 256, hence its set under any table entry, and k tells lines of one set apart.
  function automatic line_address_t class_line(int class_id, int k, int offset);
    return line_address_t'((longint'(class_id + 1) << 20) | (longint'(k) << 8) | longint'(offset));
  endfunction

  function automatic logic [39:0] beat_address(line_address_t line, int beat);
    return model::address_of(line, beat);
  endfunction

  // REQUESTS
  function automatic int read_line_beat(int port, line_address_t line, int beat, int class_id);
    return bench::read_beat(port, beat_address(line, beat), 3'(class_id));
  endfunction

  function automatic int write_line_beat(int port, line_address_t line, int beat, int class_id,
                                         logic [127:0] data, logic [15:0] strobe);
    return bench::write_beat(port, beat_address(line, beat), 3'(class_id), data, strobe);
  endfunction

  // A transaction that is judged by the test itself: built, flagged raw and queued.
  function automatic int raw_txn(int port, logic [2:0] op, line_address_t line, int beat, int class_id,
                                 logic [127:0] data, logic [15:0] strobe);
    int index;
    index = bench::new_txn(port, op, beat_address(line, beat), 3'(class_id));
    txn[index].wdata = data;
    txn[index].wstrb = strobe;
    txn[index].raw   = 1'b1;
    bench::submit(index);
    return index;
  endfunction

  // Brings lines into the cache: a read of beat 0 of each, filled on a miss by the driver.
  task automatic warm_lines(int port, int class_id, line_address_t first, int count);
    for (int k = 0; k < count; k++) begin
      int index;
      index = read_line_beat(port, first + line_address_t'(k), 0, class_id);
      txn[index].random_fill = 1'b1;
    end
  endtask

  // Sends the four FILL beats of a deferred miss, in the order given, and returns the last one.
  function automatic int send_fill_beats(int miss, int order0, int order1, int order2, int order3,
                                         logic [511:0] data);
    int           order [4];
    int           index;
    line_address_t line;
    order = '{order0, order1, order2, order3};
    line = model::line_of(txn[miss].address);
    index = -1;
    for (int k = 0; k < 4; k++) begin
      index = bench::fill_beat(txn[miss].port, beat_address(line, order[k]), txn[miss].class_id, txn[miss].id,
                        data[128*order[k] +: 128]);
      txn[index].parent = miss;
      bench::submit(index);
    end
    return index;
  endfunction

  // REGISTER BUS
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, output bit abandoned);
    int     index;
    longint start;
    index = bench::ahb_submit(write, address, wdata);
    start = cycle;
    while (!ahb_cmd[index].done) begin
      @(posedge clk_fabric);
      if (cycle - start > 20000) begin
        bench::fail($sformatf("AHB access to %h never finished", address));
        break;
      end
    end
    rdata     = ahb_cmd[index].rdata;
    error     = ahb_cmd[index].error;
    abandoned = ahb_cmd[index].abandoned;
  endtask

  // expect_error: 0 OKAY required, 1 ERROR required, 2 either.
  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expect_error, output bit error);
    logic [31:0] unused;
    bit          abandoned;
    ahb_access(1'b1, address, data, unused, error, abandoned);
    if (abandoned) begin
      bench::fail($sformatf("AHB write to %h abandoned", address));
    end else if (expect_error == 0 && error) begin
      bench::fail($sformatf("AHB write to %h answered ERROR", address));
    end else if (expect_error == 1 && !error) begin
      bench::fail($sformatf("AHB write to %h answered OKAY where ERROR is required", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, int expect_error, output logic [31:0] data);
    bit error;
    bit abandoned;
    ahb_access(1'b0, address, '0, data, error, abandoned);
    if (abandoned) begin
      bench::fail($sformatf("AHB read of %h abandoned", address));
    end else if (expect_error == 0 && error) begin
      bench::fail($sformatf("AHB read of %h answered ERROR", address));
    end else if (expect_error == 1 && !error) begin
      bench::fail($sformatf("AHB read of %h answered OKAY where ERROR is required", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, 0, data);
    if ((data & mask) != (expected & mask)) begin
      bench::fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // CLASS TABLE
  task automatic set_shadow(int class_id, logic [7:0] base, logic [3:0] log2);
    bit error;
    reg_write(REG_CLASS + 12'(4 * class_id), model::entry_word(base, log2), 0, error);
    shadow_base[class_id] = base;
    shadow_log2[class_id] = log2;
  endtask

  // Commits the shadow entry of a class and returns whether it was taken.
  task automatic commit(int class_id, int expect_error, output bit taken);
    bit error;
    reg_write(REG_COMMIT, 32'(class_id), expect_error, error);
    taken = !error;
    if (taken) begin
      status_class = class_id;
      active_base[class_id] = shadow_base[class_id];
      active_log2[class_id] = shadow_log2[class_id];
    end
  endtask

  task automatic remap(int class_id, logic [7:0] base, logic [3:0] log2);
    bit taken;
    set_shadow(class_id, base, log2);
    commit(class_id, 0, taken);
  endtask

  function automatic bit status_busy(logic [31:0] status);
    return status[0];
  endfunction

  // Polls STATUS until no migration is in progress.
  task automatic wait_walk(int limit);
    logic [31:0] status;
    longint      start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, 0, status);
      if (!status[0]) begin
        if (status_class >= 0 && status != {27'd0, 1'b1, 3'(status_class), 1'b0}) begin
          bench::fail($sformatf("STATUS %h after a migration of class %0d", status, status_class));
        end
        break;
      end
      if (cycle - start > limit) begin
        bench::fail($sformatf("migration still busy after %0d cycles", limit));
        break;
      end
      tick(16);
    end
  endtask

  task automatic check_class(int class_id);
    reg_expect(REG_CLASS + 12'(4 * class_id), model::entry_word(shadow_base[class_id], shadow_log2[class_id]), 32'h0fff);
    reg_expect(REG_ACTIVE + 12'(4 * class_id), model::entry_word(active_base[class_id], active_log2[class_id]), 32'h0fff);
  endtask

  task automatic check_table();
    for (int c = 0; c < NUM_CLASSES; c++) begin
      check_class(c);
    end
  endtask

  // COUNTERS
  task automatic read_counter(int which, output int value);
    logic [31:0] data;
    reg_read(REG_DATA_CORRECTED + 12'(4 * which), 0, data);
    value = int'(data);
  endtask

  task automatic check_counters();
    int value;
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      if (value < counter_low[k] || value > counter_high[k]) begin
        bench::fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name[k], value, counter_low[k],
                       counter_high[k]));
      end
    end
  endtask

  function automatic void counters_cleared();
    for (int k = 0; k < COUNTERS; k++) begin
      counter_low[k] = 0;
      counter_high[k] = 0;
    end
  endfunction

  // RESETS
  // Each reset is asserted at a random phase of its clock and held for exactly the given number of
  // periods, so that it spans that many rising edges.
  task automatic pulse_cache_reset(int cycles);
    @(posedge clk_cache);
    #(cache_period * (0.15 + 0.7 * real'(bench::random_below(1000)) / 1000.0));
    rst_cache_n = 1'b0;
    #(cache_period * real'(cycles));
    rst_cache_n = 1'b1;
    model::cache_reset();
    counters_cleared();
    status_class = 0;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(posedge clk_fabric);
    #(fabric_period * (0.15 + 0.7 * real'(bench::random_below(1000)) / 1000.0));
    rst_fabric_n = 1'b0;
    model::table_reset_shadow();
    #(fabric_period * real'(cycles));
    rst_fabric_n = 1'b1;
    settle_fabric();
  endtask

  // Accesses that judge the state after a fabric reset wait four cycles. A transfer in the first
  // cycle after the release is a case of its own (reset_fabric_alone), and its queue is not held.
  task automatic settle_fabric();
    repeat (4) @(posedge clk_fabric);
  endtask

  // Waits for every port to take a request after a cache reset: the drivers hold a read on every
  // port through the reset.
  task automatic wait_open(int limit);
    wait_idle(limit);
  endtask

  // Both resets from time zero, at their minimum lengths.
  task automatic start_run();
    rst_cache_n  = 1'b0;
    rst_fabric_n = 1'b0;
    fork
      begin
        #(fabric_period * (real'(FABRIC_RESET_CYCLES) + 0.4));
        rst_fabric_n = 1'b1;
      end
      begin
        #(cache_period * (real'(CACHE_RESET_CYCLES) + 0.55));
        rst_cache_n = 1'b1;
      end
    join
    model::cache_reset();
    wait_open(2000);
    reg_expect(REG_STATUS, 32'h10, 32'hffff_ffff);
  endtask

  task automatic end_run();
    wait_idle(20000);
    tick(50);
    check_counters();
    check_table();
    $display("FIGURE cycles %0d", cycle);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("NOTE port %0d: %0d accepted, %0d answered, %0d OK, %0d MISS, %0d RETRY (%0d of FILL), %0d ERROR", p,
               accepted[p], answered[p], answered_ok[p], misses_seen[p], retries_seen[p], fill_retries[p],
               errors_seen[p]);
    end
    $display("NOTE %0d writebacks, %0d answered SLVERR", axi_bursts, axi_slverr);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // TRAFFIC
  // Random reads and writes by one port over lines of its class: n_sets offsets from first_offset,
  // k from 0 to depth - 1.
  task automatic random_traffic(int port, int class_id, int count, int first_offset, int n_sets, int depth,
                                int write_percent, int partial_percent);
    for (int n = 0; n < count; n++) begin
      line_address_t line;
      int            beat;
      int            index;
      line = class_line(class_id, bench::random_below(depth), first_offset + bench::random_below(n_sets));
      beat = bench::random_below(4);
      if (bench::random_percent(write_percent)) begin
        logic [15:0] strobe;
        strobe = bench::random_percent(partial_percent) ? 16'(bench::random_next()) : 16'hffff;
        index = write_line_beat(port, line, beat, class_id, bench::random_beat(), strobe);
      end else begin
        index = read_line_beat(port, line, beat, class_id);
      end
      txn[index].random_fill = 1'b1;
    end
  endtask

  // Reads every beat of a range of lines: a hit is checked against the model and a miss against memory.
  task automatic sweep_lines(int port, int class_id, int first_offset, int n_sets, int depth);
    for (int k = 0; k < depth; k++) begin
      for (int s = 0; s < n_sets; s++) begin
        for (int b = 0; b < 4; b++) begin
          int index;
          index = read_line_beat(port, class_line(class_id, k, first_offset + s), b, class_id);
          txn[index].random_fill = 1'b1;
        end
      end
    end
  endtask
