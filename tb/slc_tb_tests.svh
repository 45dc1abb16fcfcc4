  // WORKLOAD
  // Page of port p: 64 lines of class p, starting on a 4 KB boundary.
  function automatic line_address_t page_line(int port, int k);
    return class_line(port, 0, 0) + line_address_t'(k);
  endfunction

  function automatic int stream_read(int port, int position, bit must_hit);
    int index;
    index = read_line_beat(port, page_line(port, (position / 4) % 64), position % 4, port);
    txn[index].must_hit = must_hit;
    return index;
  endfunction

  // Beats answered OK on every port over a window, as lines per 1,000 cycles.
  task automatic measure_rate(int settle, int window, output int per_kcycle);
    longint start_ok;
    longint beats;
    // Sampled on falling edges, so that no driver updates its count in the same time step.
    tick(settle);
    @(negedge clk_cache);
    start_ok = total_ok();
    repeat (window) @(negedge clk_cache);
    beats = total_ok() - start_ok;
    per_kcycle = int'((real'(beats) / 4.0) * 1000.0 / real'(window));
  endtask

  task automatic test_workload();
    int     latency;
    int     latency_max;
    int     rate;
    int     index;
    bit     walking;
    bit     taken;
    real    window_start;
    real    window_end;
    longint retries_before;

    // Warm every page
    bench::note("case workload_warm");
    for (int p = 0; p < NUM_PORTS; p++) begin
      warm_lines(p, p, page_line(p, 0), 64);
    end
    wait_idle(8000);

    // Hit latency, one request at a time
    bench::note("case workload_latency");
    latency_max = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      index = read_line_beat(p, page_line(p, 5 + p), 1, p);
      txn[index].must_hit = 1'b1;
      wait_txn(index, 500);
      latency = int'(txn[index].response_cycle - txn[index].accept_cycle);
      $display("NOTE hit latency on port %0d: %0d cycles", p, latency);
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);

    // Aligned read streams
    bench::note("case workload_read_streams");
    retries_before = retries_seen[0] + retries_seen[1] + retries_seen[2] + retries_seen[3];
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 4700; n++) begin
        void'(stream_read(p, n, 1'b1));
      end
    end
    measure_rate(300, 4096, rate);
    $display("FIGURE lines_per_kcycle %0d", rate);
    wait_idle(8000);
    $display("NOTE retries during the read streams: %0d",
             retries_seen[0] + retries_seen[1] + retries_seen[2] + retries_seen[3] - retries_before);

    // Random lines of each page
    bench::note("case workload_random_lines");
    for (int p = 0; p < NUM_PORTS; p++) begin
      int recent [$];
      for (int n = 0; n < 2500; n++) begin
        int position;
        // A beat still outstanding on its port would stall the port, so none of the last 16 is drawn again.
        do begin
          position = bench::random_below(256);
        end while (position inside {recent});
        recent.push_back(position);
        if (recent.size() > 16) begin
          void'(recent.pop_front());
        end
        index = read_line_beat(p, page_line(p, position / 4), position % 4, p);
        txn[index].must_hit = 1'b1;
      end
    end
    measure_rate(300, 2048, rate);
    $display("FIGURE random_lines_per_kcycle %0d", rate);
    wait_idle(8000);

    // Full-strobe write streams
    bench::note("case workload_write_streams");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 2500; n++) begin
        index = write_line_beat(p, page_line(p, (n / 4) % 64), n % 4, p, bench::random_beat(), 16'hffff);
        txn[index].must_hit = 1'b1;
      end
    end
    measure_rate(300, 2048, rate);
    $display("FIGURE write_lines_per_kcycle %0d", rate);
    wait_idle(8000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 256; n++) begin
        void'(stream_read(p, n, 1'b1));
      end
    end
    wait_idle(8000);

    // Read streams while class 0 migrates: the power window
    bench::note("case workload_power_window");
    walking = 1'b1;
    window_start = 0.0;
    window_end = 0.0;
    fork
      begin
        tick(300);
        set_shadow(0, 8'd128, 4'd5);
        window_start = $realtime;
        commit(0, 0, taken);
        wait_walk(40000);
        window_end = $realtime;
        tick(100);
        walking = 1'b0;
      end
      begin
        int position [NUM_PORTS];
        for (int p = 0; p < NUM_PORTS; p++) begin
          position[p] = 0;
        end
        while (walking) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            while (port_queue[p].size() < 32) begin
              void'(stream_read(p, position[p], p != 0));
              position[p] = position[p] + 1;
            end
          end
          @(posedge clk_cache);
        end
      end
    join
    wait_idle(8000);
    $display("FIGURE power_window_start_ns %0d", int'(window_start));
    $display("FIGURE power_window_end_ns %0d", int'(window_end));

    // Every page line is still cached after the move
    bench::note("case workload_after_move");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 256; n++) begin
        void'(stream_read(p, n, 1'b1));
      end
    end
  endtask

  // MISSES, FILLS AND WRITEBACKS
  task automatic test_axi();
    bit traffic_done;
    awready_percent = 40;
    wready_percent  = 50;
    bdelay_max      = 40;
    traffic_done    = 1'b0;
    fork
      begin
        while (!traffic_done) begin
          tick(900);
          axi_stall = 1'b1;
          tick(250);
          axi_stall = 1'b0;
        end
      end
      begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          random_traffic(p, p, 1200, 0, 8, 12, 45, 30);
        end
        wait_idle(60000);
        traffic_done = 1'b1;
      end
    join
    awready_percent = 100;
    wready_percent  = 100;
    for (int p = 0; p < NUM_PORTS; p++) begin
      sweep_lines(p, p, 0, 8, 12);
    end
    wait_idle(20000);
    if (axi_bursts < 100) begin
      bench::fail($sformatf("only %0d writebacks, too few to judge the memory port", axi_bursts));
    end
    case_migration_writebacks();
  endtask

  // ROW FORWARDING
  task automatic test_forward();
    line_address_t x;
    line_address_t a;
    line_address_t b;
    logic [127:0]  old_data;
    logic [127:0]  new_data;
    logic [127:0]  expected;
    int            w;
    int            r;
    int            index;
    longint        start;

    // Four-beat line write, then read
    bench::note("case line_write_read");
    for (int s = 0; s < 4; s++) begin
      for (int variant = 0; variant < 2; variant++) begin
        x = class_line(1, variant, s);
        warm_lines(0, 1, x, 1);
        wait_idle(2000);
        for (int k = 0; k < 4; k++) begin
          index = write_line_beat(0, x, k, 1, bench::random_beat(), variant == 0 ? 16'hffff : 16'h0ff0);
          txn[index].must_hit = 1'b1;
        end
        for (int k = 0; k < 4; k++) begin
          index = read_line_beat(0, x, k, 1);
          txn[index].must_hit = 1'b1;
        end
        wait_idle(2000);
      end
    end

    // WRITE then READ of one beat, in adjacent cycles on one port and on two ports
    bench::note("case write_then_read");
    for (int s = 0; s < 4; s++) begin
      x = class_line(1, 2, s);
      warm_lines(0, 1, x, 1);
      wait_idle(2000);
      old_data = model::latest_beat(model::beat_of(beat_address(x, 2)));
      new_data = bench::random_beat();
      w = raw_txn(0, OP_WRITE, x, 2, 1, new_data, 16'hffff);
      r = raw_txn(0, OP_READ, x, 2, 1, '0, '0);
      txn[r].free_beat = 1'b1;
      wait_idle(2000);
      expected = (txn[w].status == ST_OK) ? new_data : old_data;
      if (txn[r].status == ST_OK && txn[r].rdata != expected) begin
        bench::fail($sformatf("READ after WRITE on one port returned %h, expected %h", txn[r].rdata, expected));
      end
      if (txn[w].status != ST_OK || txn[r].status != ST_OK) begin
        bench::note($sformatf("WRITE then READ on one port answered %0d and %0d", txn[w].status, txn[r].status));
      end
      start = cycle + 4;
      w = write_line_beat(0, x, 3, 1, bench::random_beat(), 16'hffff);
      txn[w].not_before = start;
      r = read_line_beat(1, x, 3, 1);
      txn[r].not_before = start + 1;
      wait_idle(2000);
      index = read_line_beat(2, x, 3, 1);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);
    end

    // Byte writes from two ports to one word, zero to two cycles apart
    bench::note("case two_port_byte_write");
    for (int gap = 0; gap < 3; gap++) begin
      for (int s = 0; s < 4; s++) begin
        x = class_line(1, 3 + gap, s);
        warm_lines(2, 1, x, 1);
        wait_idle(2000);
        start = cycle + 4;
        w = write_line_beat(0, x, 0, 1, bench::random_beat(), 16'h0001);
        txn[w].not_before = start;
        w = write_line_beat(1, x, 0, 1, bench::random_beat(), 16'h0002);
        txn[w].not_before = start + gap;
        w = write_line_beat(2, x, 1, 1, bench::random_beat(), 16'h0300);
        txn[w].not_before = start;
        w = write_line_beat(3, x, 1, 1, bench::random_beat(), 16'h0c00);
        txn[w].not_before = start + gap;
        wait_idle(2000);
        for (int k = 0; k < 2; k++) begin
          index = read_line_beat(k, x, k, 1);
          txn[index].must_hit = 1'b1;
        end
        wait_idle(2000);
      end
    end

    // Two ports dirty two ways of one set, then every way of the set is taken
    bench::note("case two_way_dirty_evict");
    for (int s = 0; s < 4; s++) begin
      a = class_line(1, 8, 16 + s);
      b = class_line(1, 9, 16 + s);
      warm_lines(2, 1, a, 1);
      warm_lines(3, 1, b, 1);
      wait_idle(2000);
      start = cycle + 4;
      w = write_line_beat(0, a, 0, 1, bench::random_beat(), 16'hffff);
      txn[w].not_before = start;
      txn[w].must_hit = 1'b1;
      w = write_line_beat(1, b, 0, 1, bench::random_beat(), 16'hffff);
      txn[w].not_before = start + (s % 3);
      txn[w].must_hit = 1'b1;
      wait_idle(2000);
      for (int k = 10; k < 40; k++) begin
        if (model::memory_beat(model::beat_of(beat_address(a, 0))) == model::latest_beat(model::beat_of(beat_address(a, 0))) &&
            model::memory_beat(model::beat_of(beat_address(b, 0))) == model::latest_beat(model::beat_of(beat_address(b, 0)))) begin
          break;
        end
        index = read_line_beat(2, class_line(1, k, 16 + s), 0, 1);
        wait_idle(3000);
        tick(60);
      end
      if (model::memory_beat(model::beat_of(beat_address(a, 0))) != model::latest_beat(model::beat_of(beat_address(a, 0))) ||
          model::memory_beat(model::beat_of(beat_address(b, 0))) != model::latest_beat(model::beat_of(beat_address(b, 0)))) begin
        bench::fail($sformatf("dirty lines %h and %h of one set never reached memory", a, b));
      end
    end

    // A store next to reads of the same line
    bench::note("case store_beside_read");
    for (int s = 0; s < 4; s++) begin
      x = class_line(1, 44, s);
      warm_lines(3, 1, x, 1);
      wait_idle(2000);
      start = cycle + 4;
      w = write_line_beat(0, x, 0, 1, bench::random_beat(), 16'hffff);
      txn[w].not_before = start;
      r = read_line_beat(1, x, 1, 1);
      txn[r].not_before = start + 1;
      r = read_line_beat(2, x, 0, 1);
      txn[r].not_before = start + 1;
      r = read_line_beat(3, x, 0, 1);
      txn[r].not_before = start + 2;
      wait_idle(2000);
      start = cycle + 4;
      r = read_line_beat(1, x, 2, 1);
      txn[r].not_before = start;
      w = write_line_beat(0, x, 2, 1, bench::random_beat(), 16'h00ff);
      txn[w].not_before = start + 1;
      r = read_line_beat(2, x, 2, 1);
      txn[r].not_before = start + 2;
      wait_idle(2000);
    end

    // An overwrite with fewer ones reads back exactly
    bench::note("case model_overwrite");
    x = class_line(1, 50, 0);
    warm_lines(0, 1, x, 1);
    wait_idle(2000);
    w = write_line_beat(0, x, 0, 1, '1, 16'hffff);
    wait_idle(2000);
    w = write_line_beat(0, x, 0, 1, 128'h0102_0408_1020_4080_0000_0000_0000_0001, 16'hffff);
    wait_idle(2000);
    r = read_line_beat(1, x, 0, 1);
    txn[r].must_hit = 1'b1;
    wait_idle(2000);
    case_periodic_writer();
    case_conflict_behind_writer();
    case_forward_kept_error();
    case_forward_injected_error();
    case_pipelined_fills();
    case_second_refusal();
    case_install_behind_writers();
    case_abandoned_refusal();
    case_both_entries_held();
    case_resent_reads_ahead();
    case_pool_pressure();
  endtask

  // WAITING READS ALONE
  // The forward run's last two cases alone, outside the sign-off runs
  task automatic test_waiting();
    case_both_entries_held();
    case_resent_reads_ahead();
  endtask

  // REQUEST BEHIND A PERIODIC WRITER
  // Port 0 writes beat 2 of a line of slice 1 again in the cycle after each response, and port 1
  // sends its request to the beat one cycle after port 0's first, then again after each RETRY. Both
  // ports then run on the same 13-cycle loop, so port 1 meets port 0's data row write in the slot
  // ahead at every try. Port 0 keeps writing for well past the bound.
  localparam int PROGRESS_BOUND = 25;    // cycles from a request's first acceptance to its response, from the specification
  localparam int CONFLICT_BOUND = 38;    // the same for a request refused for a macro port, from the specification
  localparam int LOOP_WRITES    = PROGRESS_BOUND / 13 + 10;

  // Waits for the first acceptance of a request behind another, which must trail it by exactly gap
  // cycles. Every resend on the 13-cycle loop keeps that distance.
  task automatic accept_behind(string what, int ahead, int behind, int gap, output longint accepted);
    longint start;
    start = cycle;
    while (txn[behind].accept_cycle == 0) begin
      @(posedge clk_cache);
      if (cycle - start > 200) begin
        bench::fail($sformatf("%s: port %0d never took its request", what, txn[behind].port));
        break;
      end
    end
    accepted = txn[behind].accept_cycle;
    if (accepted - txn[ahead].accept_cycle != gap) begin
      bench::fail($sformatf("%s: accepted in cycles %0d and %0d, not %0d apart", what, txn[ahead].accept_cycle,
                            accepted, gap));
    end
  endtask

  // Judges port 1's request against the bound once it has its final response.
  task automatic expect_progress(string what, int behind, longint accepted, int bound);
    longint took;
    wait_txn(behind, 13 * LOOP_WRITES + 2000);
    took = txn[behind].response_cycle - accepted;
    if (took > bound) begin
      bench::fail($sformatf("%s: the request behind answered %0d cycles after its first acceptance, after %0d RETRY, bound %0d",
                            what, took, txn[behind].retries, bound));
    end else begin
      bench::note($sformatf("%s: the request behind answered %0d cycles after its first acceptance, after %0d RETRY", what, took,
                            txn[behind].retries));
    end
  endtask

  task automatic case_periodic_writer();
    line_address_t x;
    logic [15:0]   strobe;
    int            first;
    int            behind;
    int            index;
    longint        start;
    longint        accepted;
    string         what;

    bench::note("case periodic_writer");
    for (int variant = 0; variant < 3; variant++) begin
      x = class_line(3, variant, 1 + 4 * variant);
      strobe = variant == 2 ? 16'hffff : 16'h000f;
      if (variant == 0) begin
        what = $sformatf("periodic_writer: WRITE of bytes 4 to 7 behind WRITEs of strobe %h", strobe);
      end else begin
        what = $sformatf("periodic_writer: READ behind WRITEs of strobe %h", strobe);
      end
      warm_lines(2, 3, x, 1);
      wait_idle(2000);

      start = cycle + 4;
      first = -1;
      for (int n = 0; n < LOOP_WRITES; n++) begin
        index = write_line_beat(0, x, 2, 3, bench::random_beat(), strobe);
        txn[index].not_before = start;
        txn[index].must_hit = 1'b1;
        if (n == 0) begin
          first = index;
        end
      end
      if (variant == 0) begin
        behind = write_line_beat(1, x, 2, 3, bench::random_beat(), 16'h00f0);
      end else begin
        behind = read_line_beat(1, x, 2, 3);
      end
      txn[behind].not_before = start + 1;
      txn[behind].must_hit = 1'b1;

      accept_behind(what, first, behind, 1, accepted);
      expect_progress(what, behind, accepted, PROGRESS_BOUND);
      wait_idle(2000);
      index = read_line_beat(2, x, 2, 3);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);
    end
  endtask

  // PORT CONFLICT BEHIND A PERIODIC WRITER
  // The same loop as periodic_writer, with port 1 behind port 0 on another row of the macro that
  // port 0 writes. Two slots behind a full-strobe WRITE of beat 2, a READ or partial WRITE of beat 3
  // reads that data macro in the cycle the WRITE writes it, and one and three slots behind it does
  // not. In the tag variant port 0 writes a different clean line in each pass, so each WRITE sets a
  // dirty bit and writes its tag row, and port 1 looks up another set two slots behind. The last
  // sixteen variants repeat the first with every port behind the next one in every slice, since
  // each port waits on its own in each slice.
  task automatic case_conflict_behind_writer();
    line_address_t x;
    line_address_t line;
    int            gap;
    int            ahead [LOOP_WRITES];
    int            behind;
    int            index;
    int            writer;
    int            victim;
    longint        start;
    longint        accepted;
    string         what;

    bench::note("case conflict_behind_writer");
    for (int variant = 0; variant < 21; variant++) begin
      gap = variant == 1 ? 1 : (variant == 2 ? 3 : 2);
      victim = variant < 5 ? 1 : (variant - 5) % 4;
      writer = variant < 5 ? 0 : (victim + 1) % 4;
      x = class_line(3, 4 + variant, variant < 5 ? 13 : 12 + (variant - 5) / 4);
      case (variant)
        0:       what = "conflict_behind_writer: READ of beat 3 two slots behind WRITEs of beat 2";
        1:       what = "conflict_behind_writer: READ of beat 3 one slot behind WRITEs of beat 2";
        2:       what = "conflict_behind_writer: READ of beat 3 three slots behind WRITEs of beat 2";
        3:       what = "conflict_behind_writer: WRITE of beat 3, strobe 0ff0, two slots behind WRITEs of beat 2";
        4:       what = "conflict_behind_writer: READ of another set two slots behind WRITEs that dirty a line";
        default: what = $sformatf("conflict_behind_writer: port %0d READs beat 3 two slots behind port %0d in slice %0d",
                                  victim, writer, (variant - 5) / 4);
      endcase
      warm_lines(2, 3, x, 1);
      if (variant == 4) begin
        for (int n = 0; n < LOOP_WRITES; n++) begin
          warm_lines(2, 3, class_line(3, 10 + n / 3, 21 + 4 * (n % 3)), 1);
        end
      end
      wait_idle(4000);

      // Port 0 on its loop, port 1 behind
      start = cycle + 4;
      for (int n = 0; n < LOOP_WRITES; n++) begin
        if (variant == 4) begin
          line = class_line(3, 10 + n / 3, 21 + 4 * (n % 3));
          ahead[n] = write_line_beat(writer, line, 0, 3, bench::random_beat(), 16'hffff);
          txn[ahead[n]].not_before = start + 13 * n;
        end else begin
          ahead[n] = write_line_beat(writer, x, 2, 3, bench::random_beat(), 16'hffff);
          txn[ahead[n]].not_before = start;
        end
        txn[ahead[n]].must_hit = 1'b1;
      end
      if (variant == 3) begin
        behind = write_line_beat(victim, x, 3, 3, bench::random_beat(), 16'h0ff0);
      end else begin
        behind = read_line_beat(victim, x, variant == 4 ? 0 : 3, 3);
      end
      txn[behind].not_before = start + gap;
      txn[behind].must_hit = 1'b1;

      accept_behind(what, ahead[0], behind, gap, accepted);
      expect_progress(what, behind, accepted, CONFLICT_BOUND);
      wait_idle(2000);

      // The writer must have kept the loop while the request behind was retried, or the case has
      // not tested the slot it names. Once that request is given the port, the writer may be
      // retried in its favour.
      for (int n = 1; n < LOOP_WRITES; n++) begin
        if (txn[ahead[n]].accept_cycle > txn[behind].response_cycle - 12) begin
          break;
        end
        if (txn[ahead[n]].accept_cycle - txn[ahead[n - 1]].accept_cycle != 13) begin
          bench::fail($sformatf("%s: the writer took WRITE %0d %0d cycles after the one before, not 13", what, n,
                                txn[ahead[n]].accept_cycle - txn[ahead[n - 1]].accept_cycle));
          break;
        end
      end
      for (int k = 2; k < 4; k++) begin
        index = read_line_beat(2, x, k, 3);
        txn[index].must_hit = 1'b1;
      end
      wait_idle(2000);
    end
  endtask

  // ROW FORWARDED WITH A KEPT ERROR
  // A two-bit injection leaves word 0 of beat 1 uncorrectable. Port 0 then stores over the beat
  // three times, and port 1 reads the beat one slot behind each store. A store of bytes 0 to 3 and
  // one of word 1 alone keep the error, so both stores and both READs must be answered ERROR, and the
  // stored bytes are merged all the same. A store of all of word 0 clears the error, and the READ
  // behind it must be OK with the merged beat. The stores bypass the model, which drops the bytes of
  // a WRITE answered ERROR, so the beat is written in full at the end to bring the model back in step.
  task automatic case_forward_kept_error();
    localparam logic [15:0] STROBES [3] = '{16'h000f, 16'hff00, 16'h00ff};
    line_address_t x;
    logic [127:0]  kept;
    logic [127:0]  data;
    bit            error;
    int            store;
    int            read;
    int            index;
    int            uncorrected;
    int            counts [COUNTERS];
    int            steps [COUNTERS];
    longint        accepted;
    string         what;

    bench::note("case forward_kept_error");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      x = class_line(1, 56, slice);
      warm_lines(2, 1, x, 1);
      wait_idle(2000);
      read_counters(counts);

      reg_write(REG_INJECT, inject_word(slice, 1'b0, 1'b1), 0, error);
      kept = bench::random_beat();
      index = write_line_beat(0, x, 1, 1, kept, 16'hffff);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);

      // Three stores, each with a READ one slot behind
      uncorrected = 0;
      for (int k = 0; k < 3; k++) begin
        what = $sformatf("forward_kept_error: slice %0d, store of strobe %h", slice, STROBES[k]);
        data = bench::random_beat();
        store = raw_txn(0, OP_WRITE, x, 1, 1, data, STROBES[k]);
        read = raw_txn(1, OP_READ, x, 1, 1, '0, '0);
        txn[store].unchecked = 1'b1;
        txn[store].error_ok = 1'b1;
        txn[read].unchecked = 1'b1;
        txn[read].error_ok = 1'b1;
        txn[store].not_before = cycle + 4;
        txn[read].not_before = cycle + 5;
        accept_behind(what, store, read, 1, accepted);
        wait_idle(2000);
        kept = model::merge(kept, data, STROBES[k]);
        if (k < 2 && txn[store].status != ST_ERROR) begin
          bench::fail($sformatf("%s: store over the kept error answered %s, not ERROR", what,
                                status_text(txn[store].status)));
        end else if (k == 2 && txn[store].status != ST_OK && txn[store].status != ST_ERROR) begin
          bench::fail($sformatf("%s: store of the whole word answered %s", what, status_text(txn[store].status)));
        end else if (k == 2) begin
          bench::note($sformatf("%s: store of the whole word answered %s", what, status_text(txn[store].status)));
        end
        if (txn[store].status == ST_ERROR) begin
          uncorrected = uncorrected + 1;
        end
        if (k < 2 && txn[read].status != ST_ERROR) begin
          bench::fail($sformatf("%s: READ one slot behind answered %s, not ERROR", what, status_text(txn[read].status)));
        end else if (k == 2 && txn[read].status != ST_OK) begin
          bench::fail($sformatf("%s: READ one slot behind answered %s, not OK", what, status_text(txn[read].status)));
        end else if (k == 2 && txn[read].rdata != kept) begin
          bench::fail($sformatf("%s: READ one slot behind returned %h, expected %h", what, txn[read].rdata, kept));
        end
        if (txn[read].status == ST_ERROR) begin
          uncorrected = uncorrected + 1;
        end
      end
      tick(40);
      expect_steps($sformatf("forward_kept_error: slice %0d", slice), counts, '{0, uncorrected, 0, 0, 0, 0, 0},
                   steps);

      // The model takes the beat again from a full-strobe WRITE
      index = write_line_beat(0, x, 1, 1, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);
      index = read_line_beat(1, x, 1, 1);
      txn[index].must_hit = 1'b1;
      txn[index].no_retry = 1'b1;
      wait_idle(2000);
    end
  endtask

  // REQUEST BEHIND AN INJECTED WRITE
  // A one-bit injection lands on port 0's WRITE of beat 1, and port 1's READ, or partial WRITE of
  // bytes 4 to 7, of the beat one slot behind is answered RETRY once, then served from the array
  // with the bit corrected and counted. Port 0's next WRITE of the beat carries no flip, and the
  // READ one slot behind it must be served at its first try. Port 0 leaves bytes 4 to 7 alone in the
  // WRITE variant, because the model holds back a WRITE to bytes that another port is writing.
  task automatic case_forward_injected_error();
    line_address_t x;
    logic [15:0]   strobe;
    bit            error;
    int            write;
    int            behind;
    int            counts [COUNTERS];
    int            steps [COUNTERS];
    longint        accepted;
    string         request;
    string         what;

    bench::note("case forward_injected_error");
    for (int variant = 0; variant < 2; variant++) begin
      strobe = variant == 0 ? 16'hffff : 16'hff0f;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        request = variant == 0 ? "READ" : "WRITE of bytes 4 to 7";
        what = $sformatf("forward_injected_error: slice %0d, %s behind the injected WRITE", slice, request);
        x = class_line(1, 57 + variant, slice);
        warm_lines(2, 1, x, 1);
        wait_idle(2000);
        read_counters(counts);

        // Injected WRITE, request one slot behind
        reg_write(REG_INJECT, inject_word(slice, 1'b0, 1'b0), 0, error);
        write = write_line_beat(0, x, 1, 1, bench::random_beat(), strobe);
        txn[write].must_hit = 1'b1;
        if (variant == 0) begin
          behind = read_line_beat(1, x, 1, 1);
        end else begin
          behind = write_line_beat(1, x, 1, 1, bench::random_beat(), 16'h00f0);
        end
        txn[behind].must_hit = 1'b1;
        txn[write].not_before = cycle + 4;
        txn[behind].not_before = cycle + 5;
        accept_behind(what, write, behind, 1, accepted);
        wait_idle(2000);
        if (txn[behind].retries != 1 || txn[behind].status != ST_OK) begin
          bench::fail($sformatf("%s: answered %s after %0d RETRY, expected OK after 1", what,
                                status_text(txn[behind].status), txn[behind].retries));
        end
        tick(40);
        expect_steps(what, counts, '{1, 0, 0, 0, 0, 0, 0}, steps);

        // The next WRITE carries no flip
        what = $sformatf("forward_injected_error: slice %0d, READ behind the next WRITE", slice);
        write = write_line_beat(0, x, 1, 1, bench::random_beat(), 16'hffff);
        txn[write].must_hit = 1'b1;
        behind = read_line_beat(1, x, 1, 1);
        txn[behind].must_hit = 1'b1;
        txn[behind].no_retry = 1'b1;
        txn[write].not_before = cycle + 4;
        txn[behind].not_before = cycle + 5;
        accept_behind(what, write, behind, 1, accepted);
        wait_idle(2000);
        if (txn[behind].response_cycle - accepted > 13) begin
          bench::fail($sformatf("%s: answered %0d cycles after acceptance, more than 13", what,
                                txn[behind].response_cycle - accepted));
        end
        tick(40);
        expect_steps(what, counts, '{0, 0, 0, 0, 0, 0, 0}, steps);
      end
    end
  endtask

  // LATENCY AND RESPONSE QUEUE
  task automatic test_latency();
    int     index;
    int     latency;
    int     first;
    longint start;
    longint first_accept;
    longint accepted_before [NUM_PORTS];
    real    rate;

    for (int p = 0; p < NUM_PORTS; p++) begin
      warm_lines(p, p, page_line(p, 0), 64);
    end
    wait_idle(8000);

    // One request at a time
    bench::note("case hit_latency");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 3; n++) begin
        index = stream_read(p, 4 * n + p, 1'b1);
        wait_txn(index, 500);
        latency = int'(txn[index].response_cycle - txn[index].accept_cycle);
        $display("NOTE hit latency on port %0d: %0d cycles", p, latency);
        if (latency > 13) begin
          bench::fail($sformatf("hit latency %0d cycles on port %0d, above 13", latency, p));
        end
      end
    end

    // One port alone at one beat a cycle
    bench::note("case one_port_rate");
    first = -1;
    for (int n = 0; n < 1000; n++) begin
      index = stream_read(0, n, 1'b1);
      if (n == 0) begin
        first = index;
      end
    end
    wait_idle(4000);
    first_accept = txn[first].accept_cycle;
    rate = 999.0 / real'(txn[index].accept_cycle - first_accept);
    $display("NOTE one port alone: %0.3f beats a cycle", rate);
    if (rate < 0.99) begin
      bench::fail($sformatf("one port alone reached %0.3f beats a cycle, not one", rate));
    end

    // Port 0 stalled: it holds exactly 13, the others keep their rate
    bench::note("case rsp_stall_one_port");
    rsp_hold[0] = 1'b1;
    for (int n = 0; n < 60; n++) begin
      void'(stream_read(0, n, 1'b1));
    end
    for (int p = 1; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 1200; n++) begin
        void'(stream_read(p, n, 1'b1));
      end
    end
    tick(100);
    for (int p = 0; p < NUM_PORTS; p++) begin
      accepted_before[p] = accepted[p];
    end
    start = cycle;
    tick(800);
    if (g_port[0].u_requester.in_flight != RSP_QUEUE_DEPTH) begin
      bench::fail($sformatf("stalled port holds %0d requests, not %0d", g_port[0].u_requester.in_flight,
                     RSP_QUEUE_DEPTH));
    end
    if (accepted[0] != accepted_before[0]) begin
      bench::fail("stalled port kept taking requests");
    end
    for (int p = 1; p < NUM_PORTS; p++) begin
      rate = real'(accepted[p] - accepted_before[p]) / real'(cycle - start);
      $display("NOTE port %0d beside a stalled port: %0.3f beats a cycle", p, rate);
      if (rate < 0.95) begin
        bench::fail($sformatf("port %0d slowed to %0.3f beats a cycle beside a stalled port", p, rate));
      end
    end
    rsp_hold[0] = 1'b0;
    wait_idle(8000);

    // Random response back-pressure on every port
    bench::note("case rsp_random_stall");
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_percent[p] = 35 + 20 * p;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int n = 0; n < 800; n++) begin
        if (bench::random_percent(30)) begin
          index = write_line_beat(p, page_line(p, bench::random_below(64)), bench::random_below(4), p, bench::random_beat(),
                                  16'(bench::random_next()));
        end else begin
          index = read_line_beat(p, page_line(p, bench::random_below(64)), bench::random_below(4), p);
        end
        txn[index].must_hit = 1'b1;
      end
    end
    wait_idle(20000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_percent[p] = 100;
    end
  endtask

  // REMAP AND MIGRATION
  task automatic test_remap();
    bit            walking;
    bit            taken;
    logic [31:0]   status;
    line_address_t x;
    line_address_t y;
    int            miss;
    int            index;
    int            misses [8];
    logic [127:0]  old_data;

    for (int p = 0; p < NUM_PORTS; p++) begin
      warm_lines(p, p, class_line(p, 0, 0), 32);
    end
    wait_idle(8000);

    // Class 1 moves under traffic of every class
    bench::note("case remap_live_traffic and commit_during_migration");
    walking = 1'b1;
    fork
      begin
        tick(200);
        remap(1, 8'd128, 4'd5);
        commit(5, 1, taken);
        commit(1, 1, taken);
        reg_read(REG_STATUS, 0, status);
        if (status[0] && status[3:1] != 3'd1) begin
          bench::fail($sformatf("STATUS %h names class %0d as migrating, not 1", status, status[3:1]));
        end
        wait_walk(40000);
        walking = 1'b0;
      end
      begin
        while (walking) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            while (port_queue[p].size() < 16) begin
              if (bench::random_percent(30)) begin
                index = write_line_beat(p, class_line(p, 0, bench::random_below(32)), bench::random_below(4), p,
                                        bench::random_beat(), 16'(bench::random_next()));
              end else begin
                index = read_line_beat(p, class_line(p, 0, bench::random_below(32)), bench::random_below(4), p);
              end
              txn[index].must_hit = 1'b1;
            end
          end
          @(posedge clk_cache);
        end
      end
    join
    wait_idle(8000);
    commit(1, 0, taken);
    wait_walk(20000);
    check_class(1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 32; k++) begin
        index = read_line_beat(p, class_line(p, 0, k), k % 4, p);
        txn[index].must_hit = 1'b1;
      end
    end
    wait_idle(8000);

    // Entries that must be refused
    bench::note("case commit_invalid_entry");
    set_shadow(6, 8'd200, 4'd5);
    commit(6, 1, taken);
    set_shadow(6, 8'd192, 4'd1);
    commit(6, 1, taken);
    set_shadow(6, 8'd0, 4'd9);
    commit(6, 1, taken);
    set_shadow(6, 8'd192, 4'd5);

    // Grow class 3 into the sets that class 2 leaves, then shrink it back
    bench::note("case remap_grow");
    remap(2, 8'd160, 4'd5);
    wait_walk(40000);
    warm_lines(3, 3, class_line(3, 0, 32), 32);
    wait_idle(8000);
    walking = 1'b1;
    fork
      begin
        tick(100);
        remap(3, 8'd64, 4'd6);
        wait_walk(40000);
        walking = 1'b0;
      end
      begin
        while (walking) begin
          while (port_queue[3].size() < 16) begin
            index = read_line_beat(3, class_line(3, 0, 32 + bench::random_below(32)), bench::random_below(4), 3);
            txn[index].must_hit = 1'b1;
          end
          while (port_queue[0].size() < 16) begin
            index = read_line_beat(0, class_line(3, 0, bench::random_below(32)), bench::random_below(4), 3);
            txn[index].must_hit = 1'b1;
          end
          @(posedge clk_cache);
        end
      end
    join
    wait_idle(8000);

    // Fill four sets to their eight ways, so that the shrink finds no room for the lines that move
    bench::note("case remap_shrink");
    for (int k = 1; k < 8; k++) begin
      warm_lines(1, 3, class_line(3, k, 32), 4);
    end
    for (int j = 0; j < 4; j++) begin
      index = write_line_beat(2, class_line(3, 0, j), 0, 3, bench::random_beat(), 16'hffff);
    end
    wait_idle(8000);
    walking = 1'b1;
    fork
      begin
        tick(100);
        remap(3, 8'd96, 4'd5);
        wait_walk(40000);
        walking = 1'b0;
      end
      begin
        while (walking) begin
          while (port_queue[3].size() < 16) begin
            index = read_line_beat(3, class_line(3, 0, 32 + bench::random_below(32)), bench::random_below(4), 3);
            txn[index].must_hit = 1'b1;
          end
          @(posedge clk_cache);
        end
      end
    join
    wait_idle(8000);
    sweep_lines(0, 3, 0, 64, 1);
    sweep_lines(1, 3, 32, 4, 8);
    wait_idle(8000);

    // A miss whose FILL comes after the walker has passed its set
    bench::note("case fill_after_walk");
    retry_limit = 300;
    x = class_line(0, 5, 1);
    miss = read_line_beat(0, x, 0, 0);
    txn[miss].defer_fill = 1'b1;
    txn[miss].must_miss = 1'b1;
    wait_idle(2000);
    remap(0, 8'd192, 4'd5);
    wait_walk(40000);
    // The late FILL carries inverted data, so a reservation that the walk failed to cancel
    // shows as a wrong line once class 0 is moved back onto those sets.
    index = send_fill_beats(miss, 0, 1, 2, 3, ~model::memory_line(x));
    wait_idle(2000);
    for (int j = 0; j < 8; j++) begin
      misses[j] = read_line_beat(0, class_line(0, 6, 1 + 4 * j), 0, 0);
      txn[misses[j]].defer_fill = 1'b1;
      txn[misses[j]].must_miss = 1'b1;
    end
    wait_idle(8000);
    for (int j = 0; j < 8; j++) begin
      if (txn[misses[j]].status != ST_MISS) begin
        bench::fail($sformatf("miss %0d of eight after the walk ended with status %0d", j, txn[misses[j]].status));
      end
    end
    for (int j = 0; j < 8; j++) begin
      index = send_fill_beats(misses[j], 3, 2, 1, 0, model::memory_line(class_line(0, 6, 1 + 4 * j)));
    end
    wait_idle(4000);
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 4; k++) begin
        index = read_line_beat(1, class_line(0, 6, 1 + 4 * j), k, 0);
        txn[index].must_hit = 1'b1;
      end
    end
    remap(0, 8'd0, 4'd5);
    wait_walk(40000);
    for (int k = 0; k < 4; k++) begin
      index = read_line_beat(2, x, k, 0);
    end
    wait_idle(4000);
    retry_limit = 4000;

    // One line under two classes: each class keeps its own copy
    bench::note("case two_class_line");
    y = class_line(2, 30, 5);
    warm_lines(2, 2, y, 1);
    wait_idle(2000);
    index = read_line_beat(3, y, 0, 7);
    txn[index].unchecked = 1'b1;
    wait_idle(2000);
    old_data = model::latest_beat(model::beat_of(beat_address(y, 0)));
    index = write_line_beat(2, y, 0, 2, bench::random_beat(), 16'hffff);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    index = read_line_beat(3, y, 0, 7);
    txn[index].unchecked = 1'b1;
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    if (txn[index].rdata != old_data) begin
      bench::fail($sformatf("class 7 copy of a class 2 line reads %h, its own copy holds %h", txn[index].rdata, old_data));
    end
    index = read_line_beat(2, y, 0, 2);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    case_walk_behind_held_entries();
    case_register_access();
  endtask

  // WALK BEHIND HELD ENTRIES
  // Six deferred misses of class 7 hold pending entries 0 to 5 of slice 0, so the walker's first
  // take there uses entry 6. Class 6 then shrinks, and the lines of set 52 move to set 48, which
  // holds eight dirty lines of the class, so each install must be answered MISS. The dirty lines
  // must still be served from the cache, and the moved lines must be served again after the walk.
  task automatic case_walk_behind_held_entries();
    int            index;
    int            misses [6];
    line_address_t moved [2];
    bench::note("case walk_behind_held_entries");
    retry_limit = 300;
    // One miss at a time, so that eight misses fill the eight ways of the empty set
    for (int k = 0; k < WAYS; k++) begin
      warm_lines(1, 6, class_line(6, k, 0), 1);
      wait_idle(2000);
    end
    for (int k = 0; k < WAYS; k++) begin
      index = write_line_beat(1, class_line(6, k, 0), 0, 6, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      moved[k] = class_line(6, k, 16);
      warm_lines(2, 6, moved[k], 1);
      wait_idle(2000);
    end
    wait_idle(4000);
    tick(300);

    for (int j = 0; j < 6; j++) begin
      misses[j] = read_line_beat(0, class_line(7, j, 0), 0, 7);
      txn[misses[j]].defer_fill = 1'b1;
      txn[misses[j]].must_miss = 1'b1;
    end
    wait_idle(2000);
    for (int j = 0; j < 6; j++) begin
      if (txn[misses[j]].status != ST_MISS) begin
        bench::fail($sformatf("held miss %0d ended with status %0d", j, txn[misses[j]].status));
      end
    end

    remap(6, 8'd192, 4'd4);
    wait_walk(20000);
    for (int k = 0; k < WAYS; k++) begin
      index = read_line_beat(1, class_line(6, k, 0), 0, 6);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        index = read_line_beat(2, moved[k], b, 6);
        txn[index].random_fill = 1'b1;
      end
    end
    wait_idle(4000);
    for (int j = 0; j < 6; j++) begin
      index = send_fill_beats(misses[j], 2, 0, 3, 1, model::memory_line(class_line(7, j, 0)));
    end
    wait_idle(2000);
    for (int j = 0; j < 6; j++) begin
      index = read_line_beat(3, class_line(7, j, 0), 1, 7);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
    retry_limit = 4000;
  endtask

  // FILLS
  // The fourth FILL beat of a line is refused because the slot two ahead writes the tag row of
  // another set. A READ of the line follows it and is retried for the reservation, so it reserves
  // nothing, and a miss behind it in a third set must get the last free pending entry.
  task automatic case_refused_fourth_beat();
    line_address_t line;
    line_address_t store_line;
    line_address_t miss_line;
    logic [511:0]  data;
    int            deferred [6];
    int            miss;
    int            store;
    int            fourth;
    int            read;
    int            behind;
    longint        start;

    bench::note("case refused_fourth_beat");
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      line       = class_line(6, 0, 4 + slice);
      store_line = class_line(6, 0, 8 + slice);
      miss_line  = class_line(6, 0, 12 + slice);

      // Setup: a clean line to store to, and seven of the eight entries reserved
      warm_lines(0, 6, store_line, 1);
      wait_idle(2000);
      for (int j = 0; j < 6; j++) begin
        deferred[j] = read_line_beat(0, class_line(6, 1 + j, 4 * (4 + j % 4) + slice), 0, 6);
        txn[deferred[j]].defer_fill = 1'b1;
        txn[deferred[j]].must_miss  = 1'b1;
      end
      miss = read_line_beat(0, line, 0, 6);
      txn[miss].defer_fill = 1'b1;
      txn[miss].must_miss  = 1'b1;
      wait_idle(2000);
      data = model::memory_line(line);
      for (int k = 0; k < 3; k++) begin
        int index;
        index = bench::fill_beat(0, beat_address(line, k), 3'd6, txn[miss].id, data[128*k +: 128]);
        txn[index].parent = miss;
        bench::submit(index);
      end
      wait_idle(2000);

      // Store, empty slot, fourth beat, READ of its line, miss
      start = cycle + 8;
      store = write_line_beat(0, store_line, 0, 6, bench::random_beat(), 16'hffff);
      txn[store].not_before = start;
      txn[store].must_hit   = 1'b1;
      txn[store].no_retry   = 1'b1;
      fourth = bench::fill_beat(0, beat_address(line, 3), 3'd6, txn[miss].id, data[384 +: 128]);
      txn[fourth].parent     = miss;
      txn[fourth].not_before = start + 2;
      bench::submit(fourth);
      read = read_line_beat(0, line, 0, 6);
      txn[read].not_before = start + 3;
      behind = read_line_beat(0, miss_line, 0, 6);
      txn[behind].not_before = start + 4;
      txn[behind].must_miss  = 1'b1;
      txn[behind].no_retry   = 1'b1;

      // The first acceptances must keep the slot pattern, since a resend comes much later.
      while (txn[behind].accept_cycle == 0) begin
        @(posedge clk_cache);
        if (cycle - start > 200) begin
          bench::fail("refused_fourth_beat: the miss behind was never accepted");
          break;
        end
      end
      if (txn[fourth].accept_cycle - txn[store].accept_cycle != 2 || txn[read].accept_cycle - txn[fourth].accept_cycle != 1
          || txn[behind].accept_cycle - txn[read].accept_cycle != 1) begin
        bench::fail($sformatf("refused_fourth_beat: accepted in cycles %0d, %0d, %0d, %0d, not in the slot pattern",
                              txn[store].accept_cycle, txn[fourth].accept_cycle, txn[read].accept_cycle,
                              txn[behind].accept_cycle));
      end
      wait_idle(2000);

      // The refusal of the fourth beat is what puts the READ right behind a failed beat.
      if (txn[fourth].retries == 0) begin
        bench::fail($sformatf("refused_fourth_beat: the fourth beat in slice %0d was taken beside a tag write two slots ahead",
                              slice));
      end

      // Cleanup
      for (int j = 0; j < 6; j++) begin
        void'(send_fill_beats(deferred[j], 0, 1, 2, 3, model::memory_line(model::line_of(txn[deferred[j]].address))));
      end
      wait_idle(2000);
    end
  endtask

  task automatic test_fill();
    line_address_t x;
    line_address_t z;
    int            miss;
    int            second;
    int            index;
    int            fill;
    int            orders [3][4];
    longint        start;
    longint        fill_retries_before;
    longint        total_fill_retries;

    case_refused_fourth_beat();

    // Beats of a line arrive in any order, and the line is complete only with all four
    bench::note("case fill_any_order");
    orders = '{'{1, 2, 3, 0}, '{3, 1, 0, 2}, '{2, 3, 1, 0}};
    for (int s = 0; s < 4; s++) begin
      for (int v = 0; v < 3; v++) begin
        logic [511:0] data;
        x = class_line(1, v, s);
        miss = read_line_beat(0, x, 0, 1);
        txn[miss].defer_fill = 1'b1;
        txn[miss].must_miss = 1'b1;
        wait_idle(2000);
        data = model::memory_line(x);
        for (int k = 0; k < 3; k++) begin
          fill = bench::fill_beat(0, beat_address(x, orders[v][k]), 3'd1, txn[miss].id, data[128*orders[v][k] +: 128]);
          txn[fill].parent = miss;
          bench::submit(fill);
        end
        wait_idle(2000);
        index = raw_txn(1, OP_READ, x, orders[v][0], 1, '0, '0);
        wait_idle(2000);
        if (txn[index].status != ST_RETRY) begin
          bench::fail($sformatf("read of a line with three of four FILL beats answered %0d, not RETRY", txn[index].status));
        end
        fill = bench::fill_beat(0, beat_address(x, orders[v][3]), 3'd1, txn[miss].id, data[128*orders[v][3] +: 128]);
        txn[fill].parent = miss;
        bench::submit(fill);
        wait_idle(2000);
        for (int k = 0; k < 4; k++) begin
          index = read_line_beat(1, x, k, 1);
          txn[index].must_hit = 1'b1;
        end
        wait_idle(2000);
      end
    end

    // FILL beats among partial stores to the same set
    bench::note("case fill_store_conflict");
    fill_retries_before = fill_retries[0];
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        warm_lines(1, 1, class_line(1, 20 + j, 8 + s), 1);
      end
      wait_idle(2000);
      for (int trial = 0; trial < 4; trial++) begin
        x = class_line(1, 10 + trial, 8 + s);
        miss = read_line_beat(0, x, 0, 1);
        txn[miss].defer_fill = 1'b1;
        wait_idle(2000);
        start = cycle + 4;
        for (int k = 0; k < 4; k++) begin
          fill = bench::fill_beat(0, beat_address(x, k), 3'd1, txn[miss].id, model::memory_beat(model::beat_of(beat_address(x, k))));
          txn[fill].parent = miss;
          txn[fill].not_before = start;
          bench::submit(fill);
        end
        for (int j = 0; j < 4; j++) begin
          index = write_line_beat(1 + (j % 3), class_line(1, 20 + j, 8 + s), (j + trial) % 4, 1, bench::random_beat(),
                                  16'h00f0);
          txn[index].not_before = start + (trial % 3) + j / 3;
        end
        wait_idle(3000);
        for (int k = 0; k < 4; k++) begin
          index = read_line_beat(2, x, k, 1);
          txn[index].must_hit = 1'b1;
        end
        wait_idle(2000);
      end
    end
    bench::note($sformatf("FILL beats refused beside partial stores: %0d", fill_retries[0] - fill_retries_before));

    // Victim read and written between MISS and FILL, clean and dirty
    bench::note("case victim_access");
    for (int dirty = 0; dirty < 2; dirty++) begin
      for (int s = 0; s < 4; s++) begin
        logic [511:0] data;
        for (int j = 0; j < 8; j++) begin
          warm_lines(1, 2, class_line(2, j + 10 * dirty, 8 + s), 1);
        end
        wait_idle(4000);
        if (dirty == 1) begin
          for (int j = 0; j < 8; j++) begin
            index = write_line_beat(2, class_line(2, j + 10 * dirty, 8 + s), 1, 2, bench::random_beat(), 16'hffff);
          end
          wait_idle(2000);
        end
        x = class_line(2, 9 + 10 * dirty, 8 + s);
        miss = read_line_beat(0, x, 0, 2);
        txn[miss].defer_fill = 1'b1;
        txn[miss].must_miss = 1'b1;
        wait_idle(2000);
        data = model::memory_line(x);
        for (int k = 0; k < 2; k++) begin
          fill = bench::fill_beat(0, beat_address(x, k), 3'd2, txn[miss].id, data[128*k +: 128]);
          txn[fill].parent = miss;
          bench::submit(fill);
        end
        for (int j = 0; j < 8; j++) begin
          void'(read_line_beat(1, class_line(2, j + 10 * dirty, 8 + s), 0, 2));
          void'(read_line_beat(2, class_line(2, j + 10 * dirty, 8 + s), 2, 2));
          void'(write_line_beat(3, class_line(2, j + 10 * dirty, 8 + s), 3, 2, bench::random_beat(), 16'hffff));
        end
        for (int k = 2; k < 4; k++) begin
          fill = bench::fill_beat(0, beat_address(x, k), 3'd2, txn[miss].id, data[128*k +: 128]);
          txn[fill].parent = miss;
          bench::submit(fill);
        end
        wait_idle(8000);
        for (int k = 0; k < 4; k++) begin
          void'(read_line_beat(1, x, k, 2));
        end
        sweep_lines(2, 2, 8 + s, 1, 8 + 10 * dirty);
        wait_idle(8000);
      end
    end

    // FILL beats refused while the dirty victim waits, memory port stalled
    bench::note("case fill_before_readout");
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 8; j++) begin
        warm_lines(1, 3, class_line(3, j, 2 + 4 * q), 1);
      end
    end
    wait_idle(8000);
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 8; j++) begin
        void'(write_line_beat(2, class_line(3, j, 2 + 4 * q), j % 4, 3, bench::random_beat(), 16'hffff));
      end
    end
    wait_idle(8000);
    axi_stall = 1'b1;
    fill_retries_before = fill_retries[0];
    for (int n = 0; n < 12; n++) begin
      void'(read_line_beat(0, class_line(3, 8 + n / 4, 2 + 4 * (n % 4)), 0, 3));
    end
    tick(700);
    total_fill_retries = fill_retries[0] - fill_retries_before;
    bench::note($sformatf("FILL beats refused with the memory port stalled: %0d", total_fill_retries));
    if (total_fill_retries == 0) begin
      bench::fail("no FILL beat was refused while dirty victims waited for readout");
    end
    axi_stall = 1'b0;
    wait_idle(20000);
    sweep_lines(1, 3, 2, 13, 10);
    wait_idle(20000);

    // A late FILL of a cancelled miss against a newer reservation of the same line
    bench::note("case late_fill_new_reservation");
    retry_limit = 300;
    for (int variant = 0; variant < 2; variant++) begin
      logic [511:0] garbage;
      z = class_line(0, 3 + variant, 2 + variant);
      miss = read_line_beat(0, z, 0, 0);
      txn[miss].defer_fill = 1'b1;
      txn[miss].must_miss = 1'b1;
      wait_idle(2000);
      remap(0, variant == 0 ? 8'd128 : 8'd0, 4'd5);
      wait_walk(40000);
      second = read_line_beat(variant == 0 ? 1 : 0, z, 1, 0);
      txn[second].defer_fill = 1'b1;
      txn[second].must_miss = 1'b1;
      wait_idle(2000);
      if (txn[second].status != ST_MISS) begin
        bench::fail($sformatf("second miss on line %h ended with status %0d", z, txn[second].status));
      end
      garbage = ~model::memory_line(z);
      index = send_fill_beats(miss, 0, 1, 2, 3, garbage);
      wait_idle(2000);
      index = send_fill_beats(second, 2, 0, 3, 1, model::memory_line(z));
      wait_idle(2000);
      for (int k = 0; k < 4; k++) begin
        index = read_line_beat(2, z, k, 0);
        txn[index].must_hit = 1'b1;
      end
      wait_idle(2000);
    end
    retry_limit = 4000;
    case_readout_behind_stores();
    case_store_ahead_of_readout();
  endtask

  // ECC
  function automatic logic [31:0] inject_word(int slice, bit tag, bit double);
    return {28'h0, double, tag, 2'(slice)};
  endfunction

  task automatic test_ecc();
    line_address_t x;
    line_address_t neighbour;
    int            index;
    bit            error;
    int            value;
    logic [127:0]  data;

    check_counters();

    // Single data error: corrected and counted
    bench::note("case data_error_single");
    x = class_line(1, 0, 0);
    warm_lines(0, 1, x, 1);
    wait_idle(2000);
    reg_write(REG_INJECT, inject_word(0, 1'b0, 1'b0), 0, error);
    index = write_line_beat(0, x, 1, 1, bench::random_beat(), 16'hffff);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    index = read_line_beat(0, x, 1, 1);
    txn[index].must_hit = 1'b1;
    txn[index].no_retry = 1'b1;
    wait_idle(2000);
    counter_low[0] = 1;
    counter_high[0] = 1;
    check_counters();
    index = write_line_beat(0, x, 1, 1, bench::random_beat(), 16'hffff);
    wait_idle(2000);

    // Double data error: ERROR, counted, then overwritten
    bench::note("case data_error_double");
    x = class_line(1, 0, 1);
    warm_lines(0, 1, x, 1);
    wait_idle(2000);
    reg_write(REG_INJECT, inject_word(1, 1'b0, 1'b1), 0, error);
    index = write_line_beat(0, x, 2, 1, bench::random_beat(), 16'hffff);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    index = raw_txn(0, OP_READ, x, 2, 1, '0, '0);
    txn[index].error_ok = 1'b1;
    wait_idle(2000);
    if (txn[index].status != ST_ERROR) begin
      bench::fail($sformatf("read of a beat with two flipped bits answered %0d, not ERROR", txn[index].status));
    end
    counter_low[1] = 1;
    counter_high[1] = 1;
    check_counters();
    index = write_line_beat(0, x, 2, 1, bench::random_beat(), 16'hffff);
    wait_idle(2000);
    index = read_line_beat(0, x, 2, 1);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);

    // Single tag error: RETRY, rewritten, counted
    bench::note("case tag_error_single");
    x = class_line(1, 0, 2);
    warm_lines(0, 1, x, 1);
    wait_idle(2000);
    reg_write(REG_INJECT, inject_word(2, 1'b1, 1'b0), 0, error);
    index = write_line_beat(0, x, 0, 1, bench::random_beat(), 16'hffff);
    wait_idle(2000);
    for (int k = 0; k < 4; k++) begin
      index = read_line_beat(0, x, k, 1);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
    counter_low[2] = 1;
    counter_high[2] = 4;
    check_counters();

    // Double tag error: the way is broken, ERROR within a bounded number of retries
    bench::note("case tag_error_double");
    retry_limit = 50;
    x = class_line(1, 0, 3);
    neighbour = class_line(1, 1, 3);
    warm_lines(0, 1, x, 1);
    warm_lines(0, 1, neighbour, 1);
    wait_idle(2000);
    reg_write(REG_INJECT, inject_word(3, 1'b1, 1'b1), 0, error);
    data = model::latest_beat(model::beat_of(beat_address(x, 0)));
    index = write_line_beat(0, x, 0, 1, data, 16'hffff);
    wait_idle(2000);
    index = read_line_beat(0, x, 0, 1);
    txn[index].error_ok = 1'b1;
    wait_idle(4000);
    if (txn[index].status != ST_ERROR) begin
      bench::fail($sformatf("read of a line in a broken way answered %0d, not ERROR", txn[index].status));
    end
    index = read_line_beat(1, neighbour, 1, 1);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
    index = read_line_beat(1, class_line(1, 2, 3), 0, 1);
    txn[index].error_ok = 1'b1;
    wait_idle(4000);
    if (txn[index].status != ST_ERROR) begin
      bench::fail($sformatf("miss in a set with a broken way answered %0d, not ERROR", txn[index].status));
    end
    counter_low[3] = 1;
    counter_high[3] = 2;
    counter_low[4] = 2;
    counter_high[4] = 120;
    check_counters();
    retry_limit = 4000;

    // A walk across the set with the broken way completes and counts the skip
    bench::note("case walk_broken_way and clear_broken");
    remap(1, 8'd160, 4'd5);
    wait_walk(40000);
    counter_low[5] = 1;
    counter_high[5] = 2;
    check_counters();
    reg_write(REG_CLEAR_BROKEN, 32'h1, 0, error);
    remap(1, 8'd32, 4'd5);
    wait_walk(40000);
    for (int k = 0; k < 4; k++) begin
      index = read_line_beat(2, class_line(1, 2 + k, 3), k, 1);
    end
    index = read_line_beat(2, neighbour, 0, 1);
    wait_idle(4000);

    // Error response on a writeback: counted, and the line's data is lost
    bench::note("case axi_error_response");
    x = class_line(2, 0, 5);
    warm_lines(0, 2, x, 1);
    wait_idle(2000);
    index = write_line_beat(0, x, 0, 2, bench::random_beat(), 16'hffff);
    wait_idle(2000);
    slverr_next = 1;
    for (int k = 1; k < 30 && axi_slverr == 0; k++) begin
      index = read_line_beat(0, class_line(2, k, 5), 0, 2);
      wait_idle(2000);
      tick(40);
    end
    if (axi_slverr == 0) begin
      bench::fail("no writeback reached the memory port to carry an error response");
    end
    slverr_next = 0;
    counter_low[6] = 1;
    counter_high[6] = 1;
    index = read_line_beat(1, x, 0, 2);
    wait_idle(2000);
    case_tag_injection_refused();
    case_tag_injection_on_fill();
    case_inject_other_kind();
  endtask

  // COUNTER STEPS
  task automatic read_counters(output int values [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, values[k]);
    end
  endtask

  // Fails for every counter whose step differs from the one expected, where an expected step below
  // zero allows any. The counts and the end-of-run ranges then move by the steps seen, so that only
  // the case judges them.
  task automatic expect_steps(string what, inout int counts [COUNTERS], input int expected [COUNTERS],
                              output int steps [COUNTERS]);
    int after [COUNTERS];
    read_counters(after);
    for (int k = 0; k < COUNTERS; k++) begin
      steps[k] = after[k] - counts[k];
      if (expected[k] >= 0 && steps[k] != expected[k]) begin
        bench::fail($sformatf("%s: %s stepped by %0d, expected %0d", what, counter_name[k], steps[k], expected[k]));
      end
      counter_low[k]  = counter_low[k] + steps[k];
      counter_high[k] = counter_high[k] + steps[k];
      counts[k] = after[k];
    end
  endtask

  function automatic string status_text(logic [1:0] status);
    case (status)
      ST_OK:    return "OK";
      ST_MISS:  return "MISS";
      ST_RETRY: return "RETRY";
      default:  return "ERROR";
    endcase
  endfunction

  function automatic void expect_read(string what, string name, int index, bit retried, bit error);
    if (retried && txn[index].retries == 0) begin
      bench::fail($sformatf("%s: READ of %s not answered RETRY", what, name));
    end else if (!retried && txn[index].retries != 0) begin
      bench::fail($sformatf("%s: READ of %s answered RETRY %0d times", what, name, txn[index].retries));
    end
    if (txn[index].status != (error ? ST_ERROR : ST_OK)) begin
      bench::fail($sformatf("%s: READ of %s ended %s after %0d RETRY, expected %s", what, name,
                            status_text(txn[index].status), txn[index].retries, status_text(error ? ST_ERROR : ST_OK)));
    end
  endfunction

  // INJECTIONS OF BOTH KINDS
  function automatic string inject_kind(bit tag);
    if (tag) begin
      return "tag";
    end
    return "data";
  endfunction

  // Two INJECTs of different kinds go to one slice, and only the second may act. Order bit 0 makes
  // the first one a tag injection, bit 1 makes the first two bits wide and bit 2 the second. A
  // full-strobe WRITE to clean line L then writes both its tag entry (the dirty bit) and its data
  // row. In the split pass a full-strobe WRITE to dirty line D of the slice comes first and writes
  // only a data row, so that each kind has its own target. D is written and answered before L's
  // WRITE is sent, because a RETRY of D would let L take the data injection.
  task automatic case_inject_other_kind();
    line_address_t line;
    line_address_t dirty;
    bit            error;
    bit            last_tag;
    bit            last_double;
    int            slice;
    int            index;
    int            line_read;
    int            dirty_read;
    int            counts [COUNTERS];
    int            expected [COUNTERS];
    int            steps [COUNTERS];
    string         what;

    bench::note("case inject_other_kind");
    retry_limit = 50;
    read_counters(counts);
    for (int order = 0; order < 8; order++) begin
      slice       = order % NUM_SLICES;
      last_tag    = !order[0];
      last_double = order[2];
      dirty = class_line(4, 0, 8 + order);
      index = write_line_beat(0, dirty, 0, 4, bench::random_beat(), 16'hffff);
      txn[index].random_fill = 1'b1;
      wait_idle(2000);

      for (int split = 0; split < 2; split++) begin
        what = $sformatf("inject_other_kind: %s %0d-bit then %s %0d-bit in slice %0d", inject_kind(!last_tag),
                         order[1] ? 2 : 1, inject_kind(last_tag), last_double ? 2 : 1, slice);
        if (split) begin
          what = {what, ", D written first"};
        end
        line = class_line(4, split, order);
        warm_lines(0, 4, line, 1);
        wait_idle(2000);

        reg_write(REG_INJECT, inject_word(slice, order[0], order[1]), 0, error);
        reg_write(REG_INJECT, inject_word(slice, last_tag, last_double), 0, error);
        if (split) begin
          index = write_line_beat(0, dirty, 0, 4, bench::random_beat(), 16'hffff);
          txn[index].must_hit = 1'b1;
          wait_idle(2000);
        end
        index = write_line_beat(0, line, 0, 4, bench::random_beat(), 16'hffff);
        txn[index].must_hit = 1'b1;
        wait_idle(2000);
        if (split) begin
          dirty_read = read_line_beat(0, dirty, 0, 4);
          txn[dirty_read].error_ok = 1'b1;
        end
        line_read = read_line_beat(0, line, 0, 4);
        txn[line_read].error_ok = 1'b1;
        wait_idle(2000);
        tick(40);

        // Answers and counter steps
        expect_read(what, "L", line_read, last_tag, last_double && (last_tag || !split));
        if (split) begin
          expect_read(what, "D", dirty_read, 1'b0, last_double && !last_tag);
        end
        expected = '{0, 0, 0, 0, 0, 0, 0};
        if (last_tag && last_double) begin
          expected[3] = 1;
          expected[4] = -1;
        end else if (last_tag) begin
          expected[2] = 1;
        end else begin
          expected[last_double ? 1 : 0] = 1;
        end
        expect_steps(what, counts, expected, steps);

        // Cleanup: a broken way has lost its dirty line, and an uncorrectable word is rewritten
        if (steps[3] > 0) begin
          model::line_lost(line);
          reg_write(REG_CLEAR_BROKEN, 32'h1, 0, error);
        end else begin
          index = write_line_beat(0, line, 0, 4, bench::random_beat(), 16'hffff);
          txn[index].random_fill = 1'b1;
        end
        index = write_line_beat(1, dirty, 0, 4, bench::random_beat(), 16'hffff);
        txn[index].random_fill = 1'b1;
        wait_idle(2000);
        index = read_line_beat(1, line, 0, 4);
        txn[index].random_fill = 1'b1;
        wait_idle(2000);
      end
    end
    retry_limit = 4000;
  endtask

  // TAG INJECTION ON A FILL
  // A miss in set X of class 5 reserves a way while a tag injection is armed in the slice. When the
  // way was invalid, the reservation empties no entry, so the injection waits for the FILL
  // completion, and the READ of B after it must be answered RETRY and start the scrub. When every
  // way is valid (variant 2), the emptied victim entry takes it, and the READ of B before the FILL
  // is answered RETRY. B is the line used last, so the tree pseudo-LRU never takes its way, and in
  // variants 0 and 1 the victim is an invalid way.
  task automatic case_tag_injection_on_fill();
    line_address_t b;
    line_address_t m;
    bit            error;
    bit            double;
    int            slice;
    int            offset;
    int            miss;
    int            index;
    int            lines;
    int            counts [COUNTERS];
    int            expected [COUNTERS];
    int            steps [COUNTERS];
    string         what;

    bench::note("case tag_injection_on_fill");
    retry_limit = 50;
    for (int variant = 0; variant < 3; variant++) begin
      slice  = 1 + variant;
      offset = 4 * variant + slice;
      double = variant == 1;
      lines  = variant == 2 ? WAYS : 1;
      what   = $sformatf("tag_injection_on_fill: %0d-bit in slice %0d", double ? 2 : 1, slice);
      if (variant == 2) begin
        what = {what, ", set full"};
      end
      b = class_line(5, lines - 1, offset);
      m = class_line(5, lines, offset);
      for (int k = 0; k < lines; k++) begin
        warm_lines(0, 5, class_line(5, k, offset), 1);
        wait_idle(2000);
      end
      read_counters(counts);

      reg_write(REG_INJECT, inject_word(slice, 1'b1, double), 0, error);
      miss = read_line_beat(0, m, 0, 5);
      txn[miss].defer_fill = 1'b1;
      txn[miss].must_miss  = 1'b1;
      wait_idle(2000);
      tick(20);
      index = raw_txn(1, OP_READ, b, 0, 5, '0, '0);
      wait_idle(2000);
      if (variant == 2) begin
        if (txn[index].status != ST_RETRY) begin
          bench::fail($sformatf("%s: READ of B after the reservation answered %s, not RETRY", what,
                                status_text(txn[index].status)));
        end
        tick(40);
      end else if (txn[index].status != ST_OK) begin
        bench::fail($sformatf("%s: READ of B before the FILL answered %s, not OK: the victim was not an invalid way",
                              what, status_text(txn[index].status)));
      end

      void'(send_fill_beats(miss, 0, 1, 2, 3, model::memory_line(m)));
      wait_idle(2000);
      index = raw_txn(1, OP_READ, b, 0, 5, '0, '0);
      wait_idle(2000);
      if (variant != 2 && txn[index].status != ST_RETRY) begin
        bench::fail($sformatf("%s: READ of B after the FILL completion answered %s, not RETRY", what,
                              status_text(txn[index].status)));
      end
      tick(40);
      expected = '{0, 0, 0, 0, 0, 0, 0};
      expected[double ? 3 : 2] = 1;
      expected[4] = double ? -1 : 0;

      // The line of the repaired way must hit, and that of a broken way must be refused
      index = read_line_beat(2, b, 0, 5);
      txn[index].must_hit = 1'b1;
      for (int k = 0; k < BEATS; k++) begin
        index = read_line_beat(3, m, k, 5);
        txn[index].must_hit = !double;
        txn[index].error_ok = double;
      end
      wait_idle(2000);
      if (double && txn[index].status != ST_ERROR) begin
        bench::fail($sformatf("%s: READ of M in the broken way answered %s, not ERROR", what,
                              status_text(txn[index].status)));
      end
      expect_steps(what, counts, expected, steps);

      for (int k = 0; k < lines; k++) begin
        index = read_line_beat(2, class_line(5, k, offset), 1, 5);
        txn[index].random_fill = 1'b1;
      end
      wait_idle(2000);
      if (steps[3] > 0) begin
        reg_write(REG_CLEAR_BROKEN, 32'h1, 0, error);
      end
    end
    retry_limit = 4000;
  endtask

  // RESETS
  localparam logic [7:0] ENTRY_A_BASE = 8'd224;
  localparam logic [3:0] ENTRY_A_LOG2 = 4'd5;
  localparam logic [7:0] ENTRY_B_BASE = 8'd240;
  localparam logic [3:0] ENTRY_B_LOG2 = 4'd4;

  task automatic pool_traffic(int count);
    for (int p = 0; p < NUM_PORTS; p++) begin
      random_traffic(p, p, count, 0, 16, 3, 40, 30);
    end
  endtask

  // Every line of the pool must miss once after a cache reset.
  task automatic pool_must_miss();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 16; s++) begin
          int index;
          index = read_line_beat(p, class_line(p, k, s), 0, p);
          txn[index].must_miss = 1'b1;
        end
      end
    end
    wait_idle(8000);
  endtask

  task automatic expect_idle_table();
    logic [31:0] status;
    reg_read(REG_STATUS, 0, status);
    if (status[0]) begin
      bench::fail($sformatf("STATUS %h shows a migration that no commit started", status));
    end
    if (!status[4]) begin
      bench::fail($sformatf("STATUS %h shows the ports closed", status));
    end
  endtask

  task automatic test_reset();
    int          index;
    bit          error;
    bit          abandoned;
    bit          taken;
    logic [31:0] data;
    longint      accepted_before [NUM_PORTS];
    int          span;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] active_word;

    awready_percent = 60;
    wready_percent  = 70;
    bdelay_max      = 20;
    pool_traffic(300);
    wait_idle(8000);

    // Cache reset alone in mid-traffic, with the register bus used during it
    bench::note("case reset_cache_alone and access_after_cache_reset");
    for (int trial = 0; trial < 2; trial++) begin
      pool_traffic(500);
      fork
        begin
          tick(200 + bench::random_below(300));
          pulse_cache_reset(CACHE_RESET_CYCLES);
        end
        begin
          // The fabric side sees the cache reset through a synchronizer, so the first access waits
          // four fabric cycles.
          wait (rst_cache_n == 1'b0);
          repeat (4) @(posedge clk_fabric);
          reg_read(REG_STATUS, 1, data);
          reg_read(REG_CLASS, 0, data);
          if (data[11:0] != model::entry_word(shadow_base[0], shadow_log2[0])) begin
            bench::fail($sformatf("CLASS_0 reads %h during cache reset", data));
          end
          reg_write(REG_COMMIT, 32'h0, 1, error);
        end
      join
      wait_open(4000);
      pool_must_miss();
      expect_idle_table();
      check_table();
    end

    // Fabric reset alone in mid-traffic, with a transfer abandoned and one in the first cycle after
    bench::note("case reset_fabric_alone");
    pool_traffic(400);
    tick(100);
    for (int p = 0; p < NUM_PORTS; p++) begin
      accepted_before[p] = accepted[p];
    end
    // A transfer queued during the reset goes out in the first cycle after rst_fabric_n rises. It
    // must either take effect with OKAY or be refused with ERROR, never be lost silently.
    for (int round = 0; round < 2; round++) begin
      logic [31:0] written;
      written = model::entry_word(8'd96, 4'd4);
      index = bench::ahb_submit(1'b0, REG_STATUS, '0);
      fork
        pulse_fabric_reset(FABRIC_RESET_CYCLES);
        begin
          #(fabric_period * 2.0);
          index = bench::ahb_submit(round == 1, REG_CLASS + 12'(4 * (round + 1)), written);
        end
      join
      while (!ahb_cmd[index].done) begin
        @(posedge clk_fabric);
      end
      if (ahb_cmd[index].abandoned) begin
        bench::fail("access in the first cycle after a fabric reset was abandoned");
      end else if (round == 0 && !ahb_cmd[index].error &&
                   ahb_cmd[index].rdata[11:0] != model::entry_word(RESET_BASE_STEP, RESET_LOG2)) begin
        bench::fail($sformatf("read in the first cycle after a fabric reset returned %h with OKAY",
                              ahb_cmd[index].rdata));
      end else if (round == 1) begin
        reg_read(REG_CLASS + 12'h8, 0, data);
        if (!ahb_cmd[index].error && data[11:0] != written[11:0]) begin
          bench::fail($sformatf("write in the first cycle after a fabric reset answered OKAY but CLASS_2 reads %h",
                                data));
        end else if (ahb_cmd[index].error && data[11:0] != model::entry_word(shadow_base[2], shadow_log2[2])) begin
          bench::fail($sformatf("write in the first cycle after a fabric reset answered ERROR but CLASS_2 reads %h",
                                data));
        end
        shadow_base[2] = data[7:0];
        shadow_log2[2] = data[11:8];
      end
      if (ahb_cmd[index].error) begin
        bench::note("access in the first cycle after the fabric reset was refused with ERROR");
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (accepted[p] == accepted_before[p]) begin
        bench::fail($sformatf("port %0d stopped during a fabric reset alone", p));
      end
    end
    wait_idle(8000);
    check_table();
    set_shadow(2, RESET_BASE_STEP * 8'd2, RESET_LOG2);
    check_class(2);

    // Both resets at their minimum length, in either order and overlapping
    bench::note("case reset_both_minimum");
    for (int trial = 0; trial < 4; trial++) begin
      pool_traffic(100);
      tick(bench::random_below(200));
      fork
        begin
          tick(trial < 2 ? 0 : bench::random_below(40));
          pulse_cache_reset(CACHE_RESET_CYCLES);
        end
        begin
          tick(trial < 2 ? bench::random_below(40) : 0);
          pulse_fabric_reset(FABRIC_RESET_CYCLES);
        end
      join
      wait_open(4000);
      expect_idle_table();
      check_table();
    end

    // A cache reset inside a long fabric reset: the ports wait for the table copy
    bench::note("case reset_copy_waits");
    pool_traffic(100);
    tick(50);
    rst_fabric_n = 1'b0;
    model::table_reset_shadow();
    tick(10);
    pulse_cache_reset(CACHE_RESET_CYCLES);
    ports_must_stay_closed = 1'b1;
    tick(150);
    ports_must_stay_closed = 1'b0;
    rst_fabric_n = 1'b1;
    settle_fabric();
    wait_open(4000);
    expect_idle_table();
    check_table();
    pool_must_miss();

    // Odd and even commit counts, then each reset alone with no commit in flight
    bench::note("case reset_commit_parity");
    for (int commits = 1; commits <= 2; commits++) begin
      for (int n = 0; n < commits; n++) begin
        if (active_base[7] == ENTRY_A_BASE) begin
          remap(7, ENTRY_B_BASE, ENTRY_B_LOG2);
        end else begin
          remap(7, ENTRY_A_BASE, ENTRY_A_LOG2);
        end
        wait_walk(20000);
      end
      pulse_fabric_reset(FABRIC_RESET_CYCLES);
      tick(100);
      expect_idle_table();
      check_class(7);
      set_shadow(7, active_base[7], active_log2[7]);
      pulse_cache_reset(CACHE_RESET_CYCLES);
      wait_open(4000);
      expect_idle_table();
      check_table();
    end

    // A reset in each cycle of a commit handshake
    bench::note("case reset_handshake_cycles");
    status_class = -1;
    set_shadow(7, ENTRY_B_BASE, ENTRY_B_LOG2);
    index = bench::ahb_submit(1'b1, REG_COMMIT, 32'h7);
    while (!ahb_cmd[index].done) begin
      @(posedge clk_fabric);
    end
    if (ahb_cmd[index].error) begin
      bench::fail("commit of class 7 refused");
    end else begin
      active_base[7] = ENTRY_B_BASE;
      active_log2[7] = ENTRY_B_LOG2;
    end
    wait_walk(20000);
    span = int'(real'(ahb_cmd[index].wait_states + 6) * fabric_period / cache_period) + 1;
    if (span > 40) begin
      span = 40;
    end
    bench::note($sformatf("commit took %0d wait states, reset swept over %0d cache cycles", ahb_cmd[index].wait_states,
                   span));
    for (int offset = 0; offset < span; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        old_word = model::entry_word(active_base[7], active_log2[7]);
        if (active_base[7] == ENTRY_A_BASE) begin
          set_shadow(7, ENTRY_B_BASE, ENTRY_B_LOG2);
        end else begin
          set_shadow(7, ENTRY_A_BASE, ENTRY_A_LOG2);
        end
        new_word = model::entry_word(shadow_base[7], shadow_log2[7]);
        index = bench::ahb_submit(1'b1, REG_COMMIT, 32'h7);
        // Offset 0 is the start of the address phase, before the port samples the commit.
        wait (ahb_htrans == 2'b10 && ahb_haddr == REG_COMMIT);
        #(cache_period * real'(offset) + 0.05);
        if (kind == 0) begin
          rst_cache_n = 1'b0;
          #(cache_period * real'(CACHE_RESET_CYCLES));
          rst_cache_n = 1'b1;
          model::cache_reset();
          counters_cleared();
        end else begin
          rst_fabric_n = 1'b0;
          model::table_reset_shadow();
          #(fabric_period * real'(FABRIC_RESET_CYCLES));
          rst_fabric_n = 1'b1;
          settle_fabric();
        end
        while (!ahb_cmd[index].done) begin
          @(posedge clk_fabric);
        end
        wait_open(4000);
        reg_read(REG_ACTIVE + 12'h1c, 0, active_word);
        if (kind == 0) begin
          if (active_word[11:0] != new_word[11:0]) begin
            bench::fail($sformatf("cache reset at offset %0d: ACTIVE_7 %h, the shadow holds %h", offset, active_word,
                           new_word));
          end
        end else if (active_word[11:0] != old_word[11:0] && active_word[11:0] != new_word[11:0]) begin
          bench::fail($sformatf("fabric reset at offset %0d: ACTIVE_7 %h is neither %h nor %h", offset, active_word,
                         old_word, new_word));
        end
        active_base[7] = active_word[7:0];
        active_log2[7] = active_word[11:8];
        wait_walk(20000);
        if (kind == 1) begin
          reg_expect(REG_CLASS + 12'h1c, model::entry_word(shadow_base[7], shadow_log2[7]), 32'h0fff);
          set_shadow(7, active_base[7], active_log2[7]);
        end
      end
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      set_shadow(c, active_base[c], active_log2[c]);
    end
    check_table();
    case_copy_cycles();
    case_reset_first_edge();
    awready_percent = 100;
    wready_percent  = 100;
  endtask

  // RESET OUTPUTS FROM THE FIRST EDGE
  // The cache reset falls between two edges in a cycle where port 0 offers a request with its ready
  // high, and where asked also while a writeback is offered on AW or W.
  task automatic cache_reset_while_taking(bit with_writeback);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk_cache);
      #(cache_period * 0.1);
      if (req_valid[0] && req_ready[0] && (!with_writeback || m_axi_awvalid || m_axi_wvalid)) begin
        break;
      end
      if (cycle - start > 3000) begin
        if (with_writeback) begin
          bench::fail("reset_first_edge: no writeback offered while port 0 had a request taken");
        end else begin
          bench::fail("reset_first_edge: port 0 never had a request taken");
        end
        return;
      end
    end
    #(cache_period * (0.05 + 0.7 * real'(bench::random_below(1000)) / 1000.0));
    rst_cache_n = 1'b0;
    #(cache_period * real'(CACHE_RESET_CYCLES));
    rst_cache_n = 1'b1;
    model::cache_reset();
    counters_cleared();
    status_class = 0;
  endtask

  // The fabric reset falls inside the first or the second cycle of the ERROR response to a read of
  // an unmapped word.
  task automatic fabric_reset_in_error(int error_cycle);
    int     index;
    longint start;
    index = bench::ahb_submit(1'b0, 12'hf00, '0);
    start = cycle;
    do begin
      @(posedge clk_fabric);
      #(fabric_period * 0.1);
      if (cycle - start > 2000) begin
        bench::fail("reset_first_edge: the read of 0xf00 got no ERROR response");
        return;
      end
    end while (!(ahb_hresp && !ahb_hreadyout));
    if (error_cycle == 2) begin
      @(posedge clk_fabric);
      #(fabric_period * 0.1);
      if (!(ahb_hresp && ahb_hreadyout)) begin
        bench::fail("reset_first_edge: the ERROR response to 0xf00 has no second cycle");
      end
    end
    #(fabric_period * (0.05 + 0.7 * real'(bench::random_below(1000)) / 1000.0));
    rst_fabric_n = 1'b0;
    model::table_reset_shadow();
    #(fabric_period * real'(FABRIC_RESET_CYCLES));
    rst_fabric_n = 1'b1;
    settle_fabric();
    while (!ahb_cmd[index].done) begin
      @(posedge clk_fabric);
    end
  endtask

  task automatic case_reset_first_edge();
    bench::note("case reset_first_edge");
    awready_percent       = 50;
    wready_percent        = 60;
    bdelay_max            = 10;
    hold_in_reset         = 1'b1;
    reset_outputs_checked = 1'b1;

    // Fabric reset inside an ERROR response
    for (int trial = 0; trial < 4; trial++) begin
      fabric_reset_in_error(1 + trial % 2);
    end
    check_table();

    // Cache reset under traffic and writebacks
    for (int trial = 0; trial < 8; trial++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        random_traffic(p, p, 400, 2 * (trial % 2), 2, 12, 50, 20);
      end
      tick(20 + bench::random_below(200));
      cache_reset_while_taking(trial % 2 == 1);
      wait_open(4000);
    end

    hold_in_reset         = 1'b0;
    reset_outputs_checked = 1'b0;
    bdelay_max            = 0;
  endtask

  // TEST MODE
  task automatic test_scan();
    line_address_t lines [8];
    int            index;

    for (int k = 0; k < 8; k++) begin
      lines[k] = class_line(k % 4, k, 3 * k);
      warm_lines(k % 4, k % 4, lines[k], 1);
    end
    wait_idle(4000);
    for (int k = 0; k < 8; k++) begin
      index = write_line_beat(k % 4, lines[k], k % 4, k % 4, bench::random_beat(), 16'hffff);
    end
    wait_idle(4000);

    // Shift, one capture, shift
    // test_mode changes only with both resets asserted, because the clock muxes behind it are not
    // glitch-free.
    bench::note("case scan_shift_capture");
    rst_cache_n = 1'b0;
    rst_fabric_n = 1'b0;
    model::table_reset_shadow();
    #(cache_period * 4.0);
    // The slot ring loads its pattern at clk_test edges while test_mode is still low.
    test_clock_on = 1'b1;
    #(test_period * 4.0);
    test_mode = 1'b1;
    #(test_period * 10.0);
    rst_cache_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_en = 1'b1;
    #(test_period * 200.0);
    scan_en = 1'b0;
    #(test_period * 5.0);
    scan_en = 1'b1;
    #(test_period * 100.0);
    scan_en = 1'b0;

    // Back to functional operation through both resets
    // The resets are asserted while test_mode is still high, so that no flop leaves test mode with
    // shifted contents and is judged before a reset has acted on it.
    bench::note("case scan_exit");
    rst_cache_n = 1'b0;
    rst_fabric_n = 1'b0;
    model::table_reset_shadow();
    #(test_period * 10.0);
    test_mode = 1'b0;
    test_clock_on = 1'b0;
    fork
      begin
        #(cache_period * (real'(CACHE_RESET_CYCLES) + 0.3));
        rst_cache_n = 1'b1;
      end
      begin
        #(fabric_period * (real'(FABRIC_RESET_CYCLES) + 0.3));
        rst_fabric_n = 1'b1;
      end
    join
    model::cache_reset();
    counters_cleared();
    status_class = 0;
    wait_open(4000);
    expect_idle_table();
    check_table();
    // A RETRY lets a later beat overtake, so the first access of each line is made alone.
    for (int k = 0; k < 8; k++) begin
      index = read_line_beat(k % 4, lines[k], 0, k % 4);
      txn[index].must_miss = 1'b1;
    end
    wait_idle(4000);
    for (int k = 0; k < 8; k++) begin
      for (int b = 1; b < 4; b++) begin
        index = read_line_beat(k % 4, lines[k], b, k % 4);
      end
    end
    wait_idle(4000);
    pool_traffic(400);
    wait_idle(20000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      sweep_lines(p, p, 0, 16, 3);
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    bit traffic_done;
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_percent[p] = 60 + bench::random_below(41);
    end
    awready_percent = 50;
    wready_percent  = 70;
    bdelay_max      = 20;
    traffic_done    = 1'b0;
    fork
      begin
        for (int n = 0; n < 1400; n++) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            int            c;
            int            index;
            line_address_t line;
            c = bench::random_below(4);
            line = class_line(c, bench::random_below(10), bench::random_below(12));
            if (bench::random_percent(2)) begin
              index = bench::new_txn(p, 3'(3 + bench::random_below(5)), beat_address(line, bench::random_below(4)), 3'(c));
              bench::submit(index);
            end else if (bench::random_percent(40)) begin
              index = write_line_beat(p, line, bench::random_below(4), c, bench::random_beat(),
                                      bench::random_percent(40) ? 16'(bench::random_next()) : 16'hffff);
            end else begin
              index = read_line_beat(p, line, bench::random_below(4), c);
            end
            txn[index].random_fill = 1'b1;
          end
          if (n % 64 == 63) begin
            tick(40);
          end
        end
        wait_idle(60000);
        traffic_done = 1'b1;
      end
      begin
        for (int m = 0; m < 2; m++) begin
          int c;
          tick(1500);
          c = bench::random_below(4);
          if (active_base[c] == RESET_BASE_STEP * 8'(c)) begin
            remap(c, 8'd128 + RESET_BASE_STEP * 8'(c), 4'd5);
          end else begin
            remap(c, RESET_BASE_STEP * 8'(c), 4'd5);
          end
          wait_walk(40000);
        end
      end
    join
    for (int p = 0; p < NUM_PORTS; p++) begin
      rsp_ready_percent[p] = 100;
    end
    for (int c = 0; c < 4; c++) begin
      sweep_lines(c, c, 0, 12, 10);
    end
  endtask
