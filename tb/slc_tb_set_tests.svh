  int threads_open = 0;
  int refill_count = 0;

  // PSEUDO-LRU MODEL
  // The bench follows the tree of every set from the sweep, which leaves every node at 0 and every
  // way invalid. A node at 0 points to its lower side, and a way that is used turns every node on
  // its path away from it. Only sets whose every way holds the requesting class are followed, so
  // the pick never has to skip a way.
  logic [6:0]    plru_nodes [NUM_SLICES][SETS];
  line_address_t plru_line  [NUM_SLICES][SETS][WAYS];
  bit            plru_valid [NUM_SLICES][SETS][WAYS];

  function automatic int plru_pick(logic [6:0] nodes);
    int half;
    int pair;
    half = int'(nodes[0]);
    pair = 2 * half + int'(nodes[1 + half]);
    return 2 * pair + int'(nodes[3 + pair]);
  endfunction

  function automatic logic [6:0] plru_mark(logic [6:0] nodes, int way);
    logic [6:0] result;
    result = nodes;
    result[0] = way < 4;
    result[1 + way / 4] = (way % 4) < 2;
    result[3 + way / 2] = (way % 2) == 0;
    return result;
  endfunction

  // The READ that each driver holds through the first reset misses into set 8p of slice 0 and
  // takes way 0 there.
  function automatic void plru_clear();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int t = 0; t < SETS; t++) begin
        plru_nodes[s][t] = '0;
        for (int w = 0; w < WAYS; w++) begin
          plru_valid[s][t][w] = 1'b0;
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      plru_line[0][8 * p][0] = model::line_of(40'h00_8000_0000 + 40'(p) * 40'h1000);
      plru_valid[0][8 * p][0] = 1'b1;
      plru_nodes[0][8 * p] = plru_mark('0, 0);
    end
  endfunction

  // Class and line offset that put a line into set t of slice s under the reset table.
  function automatic int set_class(int set_index);
    return set_index / 8;
  endfunction

  function automatic int set_offset(int slice, int set_index);
    return 4 * (set_index % 8) + slice;
  endfunction

  function automatic int plru_way_of(int slice, int set_index, line_address_t line);
    for (int w = 0; w < WAYS; w++) begin
      if (plru_valid[slice][set_index][w] && plru_line[slice][set_index][w] == line) begin
        return w;
      end
    end
    return -1;
  endfunction

  // One READ judged against the tree: it must hit a followed line and miss any other, and a miss
  // must take the way that the tree points to. Returns 0 once the design has left the model.
  task automatic plru_access(int port, int slice, int set_index, line_address_t line, int beat, output bit in_step);
    int index;
    int way;
    way = plru_way_of(slice, set_index, line);
    index = read_line_beat(port, line, beat, set_class(set_index));
    txn[index].must_hit  = way >= 0;
    txn[index].must_miss = way < 0;
    wait_txn(index, 4000);
    in_step = txn[index].done && (txn[index].status == (way >= 0 ? ST_OK : ST_MISS));
    if (way < 0) begin
      way = plru_pick(plru_nodes[slice][set_index]);
      plru_line[slice][set_index][way] = line;
      plru_valid[slice][set_index][way] = 1'b1;
    end
    plru_nodes[slice][set_index] = plru_mark(plru_nodes[slice][set_index], way);
  endtask

  // Reads over a pool of nine lines of one set, one at a time. The first sixteen follow a fixed
  // order in which a node held at either value changes a hit into a miss or back, and random
  // reads follow.
  localparam int PLRU_ORDER_LENGTH = 16;
  int plru_order [PLRU_ORDER_LENGTH] = '{4, 3, 0, 8, 8, 6, 0, 1, 5, 2, 4, 8, 7, 0, 5, 3};

  task automatic plru_set_traffic(int slice, int set_index, int accesses, int pool);
    int  port;
    bit  in_step;
    port = (slice + set_index) % NUM_PORTS;
    for (int n = 0; n < accesses; n++) begin
      line_address_t line;
      int            k;
      k = (n < PLRU_ORDER_LENGTH) ? plru_order[n] : bench::random_below(pool);
      line = class_line(set_class(set_index), 64 + k, set_offset(slice, set_index));
      plru_access(port, slice, set_index, line, bench::random_below(4), in_step);
      if (!in_step) begin
        bench::fail($sformatf("slice %0d set %0d left the pseudo-LRU order after %0d reads", slice, set_index, n));
        break;
      end
    end
  endtask

  task automatic case_plru_order();
    bench::note("case plru_order");
    plru_clear();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int t = 0; t < SETS; t++) begin
        automatic int slice = s;
        automatic int set_index = t;
        threads_open = threads_open + 1;
        fork
          begin
            plru_set_traffic(slice, set_index, 22, 9);
            threads_open = threads_open - 1;
          end
        join_none
      end
    end
    wait (threads_open == 0);
    wait_idle(4000);
  endtask

  // QUIET HIT STREAM
  // Port 0 alone reads the full set of each slice in the order that the tree evicts, so every line
  // read is the pseudo-LRU victim of its own lookup. Nothing else runs, so no RETRY has a cause.
  task automatic case_quiet_hits(int set_index);
    int index;
    bit in_step;
    bench::note("case quiet_hits");
    for (int s = 0; s < NUM_SLICES; s++) begin
      // Eight misses in a row visit every way of the tree, so the set is full after them.
      for (int n = 0; n < WAYS; n++) begin
        plru_access(0, s, set_index, class_line(set_class(set_index), 90 + n, set_offset(s, set_index)), 0, in_step);
        if (!in_step) begin
          bench::fail($sformatf("slice %0d set %0d left the pseudo-LRU order while filling", s, set_index));
        end
      end
      for (int n = 0; n < 2 * WAYS; n++) begin
        int way;
        way = plru_pick(plru_nodes[s][set_index]);
        if (!plru_valid[s][set_index][way]) begin
          bench::fail($sformatf("slice %0d set %0d way %0d is not followed", s, set_index, way));
          break;
        end
        for (int b = 0; b < 4; b++) begin
          index = read_line_beat(0, plru_line[s][set_index][way], b, set_class(set_index));
          txn[index].must_hit = 1'b1;
          txn[index].no_retry = 1'b1;
        end
        plru_nodes[s][set_index] = plru_mark(plru_nodes[s][set_index], way);
      end
      wait_idle(2000);
    end
  endtask

  // DOUBLE TAG ERROR BESIDE HITS
  // The way of the injected line is marked broken while every port keeps reading one other way
  // of the set in beat order, so that a hit lands in the slot right behind the scrub. With random
  // beats a port often waited on a beat still outstanding, and that slot was left empty. Way 0 is
  // broken with each other way read, and way 1 with way 0 read. Every hit must be served, and the
  // injected line must end with ERROR. Hits move the tree, which the bench follows: the store on
  // the broken way comes first and the reads of the other way last.
  task automatic refill_ways(int slice, int set_index, int first_way, int second_way);
    bit in_step;
    int n;
    n = 0;
    while (!plru_valid[slice][set_index][first_way] || !plru_valid[slice][set_index][second_way]) begin
      plru_access(slice, slice, set_index, class_line(set_class(set_index), 110 + refill_count, set_offset(slice, set_index)),
                  0, in_step);
      refill_count = refill_count + 1;
      n = n + 1;
      if (!in_step || n > WAYS) begin
        bench::fail($sformatf("slice %0d set %0d left the pseudo-LRU order while refilling", slice, set_index));
        break;
      end
    end
  endtask


  task automatic case_broken_neighbours(int set_index);
    bit error;
    int index;
    int class_id;
    int next_beat [NUM_PORTS];
    class_id = set_class(set_index);
    next_beat = '{0, 1, 2, 3};
    bench::note("case broken_neighbours");
    retry_limit = 300;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int round = 0; round < WAYS; round++) begin
        int            broken_way;
        int            read_way;
        line_address_t broken_line;
        line_address_t read_line;
        int            read;
        broken_way = (round == WAYS - 1) ? 1 : 0;
        read_way = (round == WAYS - 1) ? 0 : round + 1;
        refill_ways(s, set_index, broken_way, read_way);
        broken_line = plru_line[s][set_index][broken_way];
        read_line = plru_line[s][set_index][read_way];
        reg_write(REG_INJECT, inject_word(s, 1'b1, 1'b1), 0, error);
        index = write_line_beat(s, broken_line, 0, class_id,
                                model::latest_beat(model::beat_of(beat_address(broken_line, 0))), 16'hffff);
        txn[index].must_hit = 1'b1;
        wait_txn(index, 2000);
        read = read_line_beat(s, broken_line, 1, class_id);
        txn[read].error_ok = 1'b1;
        while (!txn[read].done && txn[read].retries <= retry_limit) begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (port_queue[p].size() < 2) begin
              index = read_line_beat(p, read_line, next_beat[p], class_id);
              txn[index].must_hit = 1'b1;
              next_beat[p] = (next_beat[p] + 1) % 4;
            end
          end
          @(posedge clk_cache);
        end
        wait_idle(4000);
        if (txn[read].status != ST_ERROR) begin
          bench::fail($sformatf("slice %0d: read of a line in a broken way answered %0d, not ERROR", s, txn[read].status));
        end
        reg_write(REG_CLEAR_BROKEN, 32'h1, 0, error);
        plru_nodes[s][set_index] = plru_mark(plru_mark(plru_nodes[s][set_index], broken_way), read_way);
        plru_valid[s][set_index][broken_way] = 1'b0;
      end
    end
    counter_low[3] = WAYS * NUM_SLICES;
    counter_high[3] = WAYS * NUM_SLICES;
    counter_low[4] = WAYS * NUM_SLICES;
    counter_high[4] = WAYS * NUM_SLICES * (retry_limit + 1);
    check_counters();
    retry_limit = 4000;
  endtask

  // SINGLE TAG ERROR ON EVERY ENTRY BIT
  // A dirty line of class 7 with every address bit set, and one of class 0 with every bit clear
  // but its slice, each get a single tag error. The repaired entry must still hit, and once the
  // set is refilled the line must reach memory, so every bit of the entry is carried through the
  // repair at both values.
  function automatic line_address_t pattern_line(int slice, bit ones);
    return ones ? (line_address_t'('1) & ~line_address_t'(3)) | line_address_t'(slice) : line_address_t'(slice);
  endfunction

  task automatic case_tag_repair_patterns();
    bit error;
    int index;
    bench::note("case tag_repair_patterns");
    for (int pattern = 0; pattern < 2; pattern++) begin
      int class_id;
      class_id = (pattern == 0) ? 7 : 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        warm_lines(s, class_id, pattern_line(s, pattern == 0), 1);
      end
      wait_idle(2000);
      for (int s = 0; s < NUM_SLICES; s++) begin
        line_address_t x;
        x = pattern_line(s, pattern == 0);
        reg_write(REG_INJECT, inject_word(s, 1'b1, 1'b0), 0, error);
        index = write_line_beat(s, x, 2, class_id, bench::random_beat(), 16'hffff);
        txn[index].must_hit = 1'b1;
        wait_txn(index, 2000);
        for (int b = 0; b < 4; b++) begin
          index = read_line_beat(s, x, b, class_id);
          txn[index].must_hit = 1'b1;
        end
        wait_idle(2000);
      end
      // Eight other lines of the set push the repaired line out through the memory port.
      for (int s = 0; s < NUM_SLICES; s++) begin
        line_address_t x;
        x = pattern_line(s, pattern == 0);
        for (int j = 1; j <= WAYS; j++) begin
          index = read_line_beat(s, x ^ (line_address_t'(j) << 12), 0, class_id);
          wait_idle(2000);
        end
      end
      wait_idle(4000);
      tick(200);
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int b = 0; b < 4; b++) begin
          index = read_line_beat(s, pattern_line(s, pattern == 0), b, class_id);
          txn[index].random_fill = 1'b1;
        end
      end
      wait_idle(4000);
    end
    counter_low[2] = 2 * NUM_SLICES;
    counter_high[2] = 8 * NUM_SLICES;
    check_counters();
  endtask

  // A BROKEN WAY IN EVERY SET
  // Each slice takes a double tag error in every one of its sets in turn, and a read of the line
  // must end with ERROR in each. The line is first written with the value that memory holds, so
  // the data lost with the entry is still in memory.
  task automatic broken_every_set(int slice);
    bit error;
    int index;
    for (int t = 0; t < SETS; t++) begin
      line_address_t x;
      x = class_line(set_class(t), 100, set_offset(slice, t));
      reg_write(REG_INJECT, inject_word(slice, 1'b1, 1'b1), 0, error);
      index = write_line_beat(slice, x, 0, set_class(t), model::latest_beat(model::beat_of(beat_address(x, 0))),
                              16'hffff);
      txn[index].must_hit = 1'b1;
      wait_txn(index, 2000);
      index = read_line_beat(slice, x, 3, set_class(t));
      txn[index].error_ok = 1'b1;
      wait_txn(index, 20000);
      if (txn[index].status != ST_ERROR) begin
        bench::fail($sformatf("slice %0d set %0d: read of a line in a broken way answered %0d, not ERROR", slice, t,
                              txn[index].status));
      end
    end
  endtask

  task automatic case_broken_every_set();
    bit error;
    bench::note("case broken_every_set");
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int t = 0; t < SETS; t++) begin
        warm_lines(s, set_class(t), class_line(set_class(t), 100, set_offset(s, t)), 1);
      end
    end
    wait_idle(8000);
    retry_limit = 300;
    for (int s = 0; s < NUM_SLICES; s++) begin
      automatic int slice = s;
      threads_open = threads_open + 1;
      fork
        begin
          broken_every_set(slice);
          threads_open = threads_open - 1;
        end
      join_none
    end
    wait (threads_open == 0);
    wait_idle(4000);
    retry_limit = 4000;
    counter_low[3] = counter_low[3] + NUM_SLICES * SETS;
    counter_high[3] = counter_high[3] + NUM_SLICES * SETS;
    counter_low[4] = counter_low[4] + NUM_SLICES * SETS;
    counter_high[4] = counter_high[4] + NUM_SLICES * SETS * 301;
    check_counters();
    reg_write(REG_CLEAR_BROKEN, 32'h1, 0, error);
  endtask

  // RESERVATIONS IN THE LAST WALKED SET
  // Class 7 is widened over the sets of class 6, and class 6 then moves away, so that its walk
  // ends on set 55 of every slice while class 7 still maps lines there. Seven misses elsewhere
  // hold entries 0 to 6, and a miss of class 7 in set 55 takes entry 7. Its line must hit after
  // its FILL beats, whatever the finished walk left behind.
  task automatic case_overlap_after_walk();
    int misses [NUM_SLICES][WAYS];
    bench::note("case overlap_after_walk");
    remap(7, 8'd192, 4'd6);
    wait_walk(40000);
    remap(6, 8'd128, 4'd5);
    wait_walk(40000);
    wait_idle(4000);
    tick(300);
    for (int n = 0; n < WAYS; n++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        int offset;
        offset = (n == WAYS - 1) ? 28 + s : 4 * n + s;
        misses[s][n] = read_line_beat(s, class_line(7, 120, offset), 0, 7);
        txn[misses[s][n]].defer_fill = 1'b1;
        txn[misses[s][n]].must_miss = 1'b1;
      end
      wait_idle(2000);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      line_address_t x;
      int            index;
      x = class_line(7, 120, 28 + s);
      index = send_fill_beats(misses[s][WAYS - 1], 0, 1, 2, 3, model::memory_line(x));
      wait_idle(2000);
      for (int b = 0; b < 4; b++) begin
        index = read_line_beat(s, x, b, 7);
        txn[index].must_hit = 1'b1;
      end
      wait_idle(2000);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int n = 0; n < WAYS - 1; n++) begin
        int index;
        index = send_fill_beats(misses[s][n], 3, 2, 1, 0, model::memory_line(class_line(7, 120, 4 * n + s)));
      end
    end
    wait_idle(4000);
  endtask

  task automatic test_every_set();
    cycle_limit = 120000;
    case_plru_order();
    case_quiet_hits(48);
    case_broken_neighbours(48);
    case_tag_repair_patterns();
    case_broken_every_set();
    case_overlap_after_walk();
  endtask
