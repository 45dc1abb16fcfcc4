  // PROGRESS AGAINST WRITERS THAT KEEP THEIR PORTS
  // The victims are sent again in the cycle after the one that follows each RETRY, so a pass takes
  // 14 cycles where the specification counts 13. A bound of n passes is n - 1 loops and the 12
  // cycles of the last answer.
  localparam int STARVE_LOOP     = 14;
  localparam int MAINT_CADENCE   = 8;      // cycles between the maintenance slots of a slice
  localparam int FILL_LOOP       = 16;     // readout case: cycles between the tries of a FILL beat
  localparam int INSTALL_LOOP    = 13;     // an INSTALL beat's answer and its resend, as a port's
  localparam int RECORD_LIFE     = 128;    // cycles before a record whose request never came back is dropped
  localparam int ONE_OLDER_BOUND = 2 * STARVE_LOOP + 12;   // three passes, at most one older record (38 on 13 cycles)

  // Bounds of the cases
  localparam int FILLS_BOUND     = ONE_OLDER_BOUND;                    // only ports 0 and 1 send to the slice
  localparam int SECOND_BOUND    = 12 * STARVE_LOOP + 12;              // next entry: 13 passes from the one that took it
  localparam int ABANDONED_BOUND = RECORD_LIFE + ONE_OLDER_BOUND;      // the abandoned record is dropped first
  localparam int READOUT_BOUND   = 4 * 4 * MAINT_CADENCE + FILL_LOOP + 3 + 12;   // four beats of four passes, one FILL pass
  localparam int INSTALL_BOUND   = 4 + 4 * 6 * MAINT_CADENCE + SWB_LATENCY + 4 * 6 * INSTALL_LOOP + 13 + 12;

  function automatic void take_at(int index, longint planned);
    txn[index].not_before = planned - 1;
  endfunction

  // An aggressor must be taken first in its planned cycle and answered after its planned number of
  // RETRY, the last try 13 cycles after each. A last try two slots ahead of a later pass of the
  // victim may take one more RETRY, since that pass waits and can take the aggressor's ports. Two
  // slots ahead of the victim's first pass it may not, as that is the refusal the case is about.
  function automatic void expect_taken(string what, string name, int index, longint planned, int retries,
                                       longint victim_first);
    longint slot;
    bit     gave_way;
    slot = planned + 13 * retries;
    gave_way = slot + 2 > victim_first && (slot + 2 - victim_first) % STARVE_LOOP == 0;
    if (txn[index].first_accept_cycle != planned
        || !(txn[index].retries == retries || (gave_way && txn[index].retries == retries + 1))) begin
      bench::fail($sformatf("%s: %s taken first in cycle %0d and answered after %0d RETRY, planned for cycle %0d and %0d",
                            what, name, txn[index].first_accept_cycle, txn[index].retries, planned, retries));
    end
  endfunction

  // The victim must have been taken first in the given cycle and then every STARVE_LOOP cycles.
  task automatic expect_starve_bound(string what, int victim, longint first, int bound);
    longint last;
    wait_txn(victim, 2 * bound + 1000);
    last = txn[victim].accept_cycle;
    if (last - longint'(STARVE_LOOP) * txn[victim].retries != first) begin
      bench::fail($sformatf("%s: victim's last pass taken in cycle %0d after %0d RETRY, not %0d cycles apart from cycle %0d",
                            what, last, txn[victim].retries, STARVE_LOOP, first));
    end
    expect_progress(what, victim, first, bound);
  endtask

  function automatic int fill_of(int miss, int port, line_address_t line, int beat, int class_id);
    logic [511:0] data;
    int           index;
    data = model::memory_line(line);
    index = bench::fill_beat(port, beat_address(line, beat), 3'(class_id), txn[miss].id, data[128*beat +: 128]);
    txn[index].parent = miss;
    return index;
  endfunction

  function automatic int deferred_miss(int port, line_address_t line, int class_id);
    int index;
    index = read_line_beat(port, line, 0, class_id);
    txn[index].defer_fill = 1'b1;
    txn[index].must_miss = 1'b1;
    return index;
  endfunction

  // FILL BEATS AHEAD OF A WAITING READ
  // Port 1 reads line A of slice 1 in edges T + 14k. In frame k port 0 misses on line k + 2 at
  // T + 14k + 3 and sends beats 0 to 2 of line k + 1 at T + 14k + 5 to 7 and its fourth beat at
  // T + 14k + 12, two slots ahead of port 1's next pass. That beat writes the tag row of a set of
  // class 5, so port 1's lookup of a class 3 set is refused for the tag port at its first pass.
  task automatic case_pipelined_fills();
    localparam int FRAMES = FILLS_BOUND / STARVE_LOOP + 6;
    line_address_t line [FRAMES + 1];
    int            miss [FRAMES + 1];
    int            fill [FRAMES + 1][4];
    longint        fill_edge [FRAMES + 1][4];
    line_address_t a;
    int            victim;
    longint        start;
    longint        last;
    string         what;

    bench::note("case pipelined_fills");
    what = "pipelined_fills: port 1 READs two slots behind the fourth FILL beats of port 0";
    a = class_line(3, 60, 1);
    warm_lines(2, 3, a, 1);
    wait_idle(2000);

    start = cycle + 40;
    for (int j = 0; j <= FRAMES; j++) begin
      line[j] = class_line(5, 200 + j / 8, 4 * (j % 8) + 1);
    end
    for (int j = 0; j < 2; j++) begin
      miss[j] = deferred_miss(0, line[j], 5);
      take_at(miss[j], start + STARVE_LOOP * (j - 2) + 3);
    end
    victim = read_line_beat(1, a, 0, 3);
    take_at(victim, start);
    txn[victim].must_hit = 1'b1;
    txn[victim].resend_gap = 1;

    // Fills of line j in frame j - 1, queued once its MISS is in
    for (int j = 0; j <= FRAMES; j++) begin
      longint frame;
      frame = start + STARVE_LOOP * (j - 1);
      wait_txn(miss[j], 100);
      fill_edge[j] = '{frame + 5, frame + 6, frame + 7, frame + 12};
      for (int b = 0; b < 4; b++) begin
        fill[j][b] = fill_of(miss[j], 0, line[j], b, 5);
        take_at(fill[j][b], fill_edge[j][b]);
        bench::submit(fill[j][b]);
      end
      if (j + 2 <= FRAMES) begin
        miss[j + 2] = deferred_miss(0, line[j + 2], 5);
        take_at(miss[j + 2], start + STARVE_LOOP * j + 3);
      end
    end

    expect_starve_bound(what, victim, start, FILLS_BOUND);
    last = txn[victim].accept_cycle;
    for (int j = 0; j <= FRAMES; j++) begin
      if (start + STARVE_LOOP * (j - 2) + 3 < last - 2) begin
        expect_taken(what, $sformatf("miss %0d", j), miss[j], start + STARVE_LOOP * (j - 2) + 3, 0,
                     start);
      end
      for (int b = 0; b < 4; b++) begin
        if (fill_edge[j][b] < last - 2) begin
          expect_taken(what, $sformatf("FILL beat %0d of miss %0d", b, j), fill[j][b], fill_edge[j][b], 0,
                       start);
        end
      end
    end
    wait_idle(2000);
  endtask

  // SECOND REFUSAL OF ONE PORT
  // Port 0 writes beat 2 of X in edges T + 14k - 1. Port 1 stores bytes 4 to 11 of beat k mod 2
  // at T + 14k + 1, which is refused for the data macro, takes the port's record and is served
  // when sent again at T + 14k + 14. Port 1's READ of beat 3, in edges T + 14k + 2 from k = 1, is
  // two slots behind that store, which keeps its ports because it waits itself. The READ is
  // refused a cycle after the next store took the port's record.
  task automatic case_second_refusal();
    localparam int FRAMES = SECOND_BOUND / STARVE_LOOP + 6;
    line_address_t x;
    int            write [FRAMES + 1];
    int            store [FRAMES + 1];
    int            victim;
    int            index;
    longint        start;
    longint        last;
    string         what;

    bench::note("case second_refusal");
    what = "second_refusal: port 1 READs while an earlier refused store of port 1 waits";
    x = class_line(3, 62, 17);
    warm_lines(2, 3, x, 1);
    wait_idle(2000);
    index = write_line_beat(2, x, 0, 3, bench::random_beat(), 16'hffff);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);

    start = cycle + 20;
    for (int k = 0; k <= FRAMES; k++) begin
      write[k] = write_line_beat(0, x, 2, 3, bench::random_beat(), 16'hffff);
      take_at(write[k], start + STARVE_LOOP * k - 1);
      txn[write[k]].must_hit = 1'b1;
    end
    for (int k = 0; k <= FRAMES; k++) begin
      store[k] = write_line_beat(1, x, k % 2, 3, bench::random_beat(), 16'h0ff0);
      take_at(store[k], start + STARVE_LOOP * k + 1);
      txn[store[k]].must_hit = 1'b1;
      if (k == 1) begin
        victim = read_line_beat(1, x, 3, 3);
        take_at(victim, start + STARVE_LOOP + 2);
        txn[victim].must_hit = 1'b1;
        txn[victim].resend_gap = 1;
      end
    end

    expect_starve_bound(what, victim, start + STARVE_LOOP + 2, SECOND_BOUND);
    last = txn[victim].accept_cycle;
    for (int k = 0; k <= FRAMES; k++) begin
      if (start + STARVE_LOOP * k - 1 < last - 2) begin
        expect_taken(what, $sformatf("WRITE %0d of port 0", k), write[k], start + STARVE_LOOP * k - 1, 0,
                     start + STARVE_LOOP + 2);
      end
      if (start + STARVE_LOOP * k + 14 < last - 2) begin
        expect_taken(what, $sformatf("store %0d of port 1", k), store[k], start + STARVE_LOOP * k + 1, 1,
                     start + STARVE_LOOP + 2);
      end
    end
    wait_idle(2000);
  endtask

  // READOUT BEHIND A STORE STREAM
  // Set 40 of slice 2 and the seven sets after it are untouched since the sweep, so the tree puts
  // the first line of each in way 0. D, the first line of set 40, is made dirty, and seven more
  // lines fill ways 4, 2, 6, 1, 5, 3 and 7, after which the tree points at way 0 again. Port 0
  // then stores the way 0 lines of sets 41 to 47 in turn, one beat a cycle, and port 1's miss in
  // set 40 makes D the victim. While the readout waits, each maintenance slot of the slice shows
  // as a cycle in which port 0 is not ready, and the store two slots ahead of it writes the data
  // macro of way 0. The FILL beats of the miss go in the four slots after a maintenance slot and
  // are sent again 16 cycles later, so they never stand two slots ahead of one. Each line is
  // stored from beat 3 down, so that port 0 never holds the slice for a line and the FILL beats
  // get their slots.
  // Port 0 at each edge: 1 a request taken, 2 one offered and not taken
  bit port0_watched = 1'b0;
  int port0_edge [longint];

  always @(posedge clk_cache) begin
    if (port0_watched) begin
      port0_edge[cycle] = req_valid[0] ? (req_ready[0] ? 1 : 2) : 0;
    end
  end

  task automatic case_readout_behind_stores();
    localparam int SLICE      = 2;
    localparam int CLASS      = 5;
    line_address_t set_line [WAYS + 1];
    line_address_t stream_line [WAYS - 1];
    int            fill [4];
    int            miss;
    int            index;
    longint        hole;
    longint        first;
    longint        done;
    string         what;

    bench::note("case readout_behind_stores");
    what = "readout_behind_stores: dirty victim read out behind stores two slots ahead of every maintenance slot";
    for (int k = 0; k <= WAYS; k++) begin
      set_line[k] = class_line(CLASS, k, SLICE);
    end
    for (int s = 0; s < WAYS - 1; s++) begin
      stream_line[s] = class_line(CLASS, 0, 4 * (s + 1) + SLICE);
    end

    // Way 0 of every set, all dirty
    for (int s = 0; s < WAYS; s++) begin
      line_address_t line;
      line = s == 0 ? set_line[0] : stream_line[s - 1];
      index = read_line_beat(2, line, 0, CLASS);
      txn[index].must_miss = 1'b1;
      wait_idle(2000);
      index = write_line_beat(2, line, 0, CLASS, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);
    end

    // The other seven ways of set 40
    for (int k = 1; k < WAYS; k++) begin
      index = read_line_beat(2, set_line[k], 0, CLASS);
      txn[index].must_miss = 1'b1;
      wait_idle(2000);
    end

    // Store stream and the miss
    for (int n = 0; n < READOUT_BOUND + 200; n++) begin
      index = write_line_beat(0, stream_line[(n / 4) % (WAYS - 1)], 3 - n % 4, CLASS, bench::random_beat(), 16'hffff);
      txn[index].not_before = cycle + 2;
      txn[index].must_hit = 1'b1;
    end
    port0_edge.delete();
    port0_watched = 1'b1;
    miss = deferred_miss(1, set_line[WAYS], CLASS);
    txn[miss].not_before = cycle + 30;
    wait_txn(miss, 200);

    // First maintenance slot after the MISS
    hole = 0;
    while (hole == 0 && cycle < txn[miss].response_cycle + 200) begin
      @(posedge clk_cache);
      for (longint c = txn[miss].response_cycle + 2; c + 1 < cycle; c++) begin
        if (port0_edge[c] == 2 && port0_edge[c - 1] == 1 && port0_edge[c - 2] == 1 && port0_edge[c + 1] == 1) begin
          hole = c;
          break;
        end
      end
    end
    if (hole == 0) begin
      bench::fail($sformatf("%s: port 0's stream showed no maintenance slot", what));
      port0_watched = 1'b0;
      wait_idle(4000);
      return;
    end

    // FILL beats in the four slots after a maintenance slot
    // A request taken two cycles before port 0 waits for a maintenance slot is switched right behind it.
    first = hole - 2;
    while (first < cycle + 4) begin
      first = first + 8;
    end
    for (int b = 0; b < 4; b++) begin
      fill[b] = fill_of(miss, 1, set_line[WAYS], b, CLASS);
      take_at(fill[b], first + b);
      txn[fill[b]].resend_gap = FILL_LOOP - 13;
      bench::submit(fill[b]);
    end
    for (int b = 0; b < 4; b++) begin
      wait_txn(fill[b], 2 * READOUT_BOUND + 2000);
    end
    port0_watched = 1'b0;

    // Until the FILL starts, port 0 must have waited only for the maintenance slots, single
    // cycles 8 apart, each behind two stores taken back to back.
    for (longint c = txn[miss].response_cycle + 2; c < first; c++) begin
      if (port0_edge[c] == 2 && (c % 8 != hole % 8 || port0_edge[c - 1] != 1 || port0_edge[c - 2] != 1)) begin
        bench::fail($sformatf("%s: port 0 waited in cycle %0d, which is not a maintenance slot behind two stores", what, c));
        break;
      end
    end

    // Judged from the first FILL beat's first acceptance
    done = 0;
    for (int b = 0; b < 4; b++) begin
      if (txn[fill[b]].accept_cycle - FILL_LOOP * txn[fill[b]].retries != first + b) begin
        bench::fail($sformatf("%s: FILL beat %0d taken last in cycle %0d after %0d RETRY, not every %0d cycles from cycle %0d",
                              what, b, txn[fill[b]].accept_cycle, txn[fill[b]].retries, FILL_LOOP, first + b));
      end
      if (txn[fill[b]].response_cycle > done) begin
        done = txn[fill[b]].response_cycle;
      end
    end
    if (done - first > READOUT_BOUND) begin
      bench::fail($sformatf("%s: FILL complete %0d cycles after its first beat was taken, after %0d RETRY, bound %0d", what,
                            done - first, txn[fill[0]].retries + txn[fill[1]].retries + txn[fill[2]].retries + txn[fill[3]].retries,
                            READOUT_BOUND));
    end else begin
      bench::note($sformatf("%s: FILL complete %0d cycles after its first beat was taken", what, done - first));
    end
    wait_idle(4000);
    tick(100);
    if (model::memory_line(set_line[0]) != model::latest_line(set_line[0])) begin
      bench::fail($sformatf("%s: dirty victim %h never reached memory", what, set_line[0]));
    end
    index = read_line_beat(2, set_line[WAYS], 1, CLASS);
    txn[index].must_hit = 1'b1;
    wait_idle(2000);
  endtask

  // STORE AHEAD OF YOUNGER READOUTS
  // Port 0's partial store X to way 0 of set 41 of slice 0 is refused behind a store to way 0 of
  // set 42, which arms port 0's record, and is then sent every 16 cycles, each time two slots ahead
  // of a maintenance slot. Port 1's miss in set 40 makes D, way 0 of that set, a dirty victim. Port
  // 0 stores to way 0 of sets 43 to 47 two slots ahead of the other maintenance slots, so each
  // readout beat is refused there and waits in the slot behind X. Those beats were refused after X,
  // so X keeps its ports and the readout gives way.
  localparam int STORE_LOOP  = 16;                    // cycles between the tries of X
  localparam int STORE_BOUND = 2 * STORE_LOOP + 12;   // three passes: the maintenance record is the only other

  task automatic case_store_ahead_of_readout();
    localparam int CLASS       = 5;
    localparam int PHASE_CLASS = 4;
    localparam int FRAMES      = 6;
    line_address_t set_line [WAYS + 1];
    line_address_t way0_line [WAYS - 1];
    line_address_t phase_line [WAYS + 1];
    line_address_t read_line [4];
    int            store [FRAMES];
    longint        store_edge [FRAMES];
    int            opening;
    int            victim;
    int            miss;
    int            phase_miss;
    int            index;
    longint        hole;
    longint        first;
    string         what;

    bench::note("case store_ahead_of_readout");
    what = "store_ahead_of_readout: port 0's waiting store two slots ahead of readout beats refused after it";
    for (int k = 0; k <= WAYS; k++) begin
      set_line[k] = class_line(CLASS, k, 0);
      phase_line[k] = class_line(PHASE_CLASS, k, 0);
    end
    for (int s = 0; s < WAYS - 1; s++) begin
      way0_line[s] = class_line(CLASS, 0, 4 * (s + 1));
    end
    for (int j = 0; j < 4; j++) begin
      read_line[j] = class_line(PHASE_CLASS, j, 4);
    end

    // Set 32 full of dirty lines, and the lines of the READ stream in set 33
    for (int k = 0; k < WAYS; k++) begin
      warm_lines(2, PHASE_CLASS, phase_line[k], 1);
    end
    for (int j = 0; j < 4; j++) begin
      warm_lines(3, PHASE_CLASS, read_line[j], 1);
    end
    wait_idle(4000);
    for (int k = 0; k < WAYS; k++) begin
      index = write_line_beat(2, phase_line[k], 0, PHASE_CLASS, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);

    // Way 0 of sets 40 to 47, all dirty, then the other seven ways of set 40
    for (int s = 0; s < WAYS; s++) begin
      line_address_t line;
      line = s == 0 ? set_line[0] : way0_line[s - 1];
      index = read_line_beat(2, line, 0, CLASS);
      txn[index].must_miss = 1'b1;
      wait_idle(2000);
      index = write_line_beat(2, line, 0, CLASS, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
      wait_idle(2000);
    end
    for (int k = 1; k < WAYS; k++) begin
      index = read_line_beat(2, set_line[k], 0, CLASS);
      txn[index].must_miss = 1'b1;
      wait_idle(2000);
    end

    // Slot phase of slice 0
    // Port 0 streams READ hits while a dirty victim of set 32 is read out. The stream's fill beats
    // are held back until the hole is found, because a loss to another port looks the same.
    for (int n = 0; n < 120; n++) begin
      index = read_line_beat(0, read_line[(n / 4) % 4], n % 4, PHASE_CLASS);
      txn[index].not_before = cycle + 2;
      txn[index].must_hit = 1'b1;
    end
    port0_edge.delete();
    port0_watched = 1'b1;
    phase_miss = deferred_miss(1, phase_line[WAYS], PHASE_CLASS);
    txn[phase_miss].not_before = cycle + 30;
    wait_txn(phase_miss, 200);
    hole = 0;
    while (hole == 0 && cycle < txn[phase_miss].response_cycle + 200) begin
      @(posedge clk_cache);
      for (longint c = txn[phase_miss].response_cycle + 2; c + 1 < cycle; c++) begin
        if (port0_edge[c] == 2 && port0_edge[c - 1] == 1 && port0_edge[c - 2] == 1 && port0_edge[c + 1] == 1) begin
          hole = c;
          break;
        end
      end
    end
    wait_idle(2000);
    port0_watched = 1'b0;
    index = send_fill_beats(phase_miss, 0, 1, 2, 3, model::memory_line(phase_line[WAYS]));
    wait_idle(2000);
    if (hole == 0) begin
      bench::fail($sformatf("%s: port 0's READ stream showed no maintenance slot", what));
      return;
    end

    // Frames of 16 cycles from X's first try
    // A request taken in cycle c enters the slice input register at edge c + 3, and the hole is the
    // edge of a slot there, modulo 8. X is therefore taken five cycles before a hole. The miss is
    // taken between the first store and X, too late for the readout to use the slot behind X.
    first = cycle + 40;
    while ((first - hole + 5) % 8 != 0) begin
      first = first + 1;
    end
    opening = write_line_beat(0, way0_line[1], 1, CLASS, bench::random_beat(), 16'hffff);
    take_at(opening, first - 2);
    txn[opening].must_hit = 1'b1;
    victim = write_line_beat(0, way0_line[0], 2, CLASS, bench::random_beat(), 16'h0ff0);
    take_at(victim, first);
    txn[victim].must_hit = 1'b1;
    txn[victim].resend_gap = STORE_LOOP - 13;
    for (int k = 0; k < FRAMES; k++) begin
      store_edge[k] = first + 8 + STORE_LOOP * k;
      store[k] = write_line_beat(0, way0_line[2 + k % 5], k % 4, CLASS, bench::random_beat(), 16'hffff);
      take_at(store[k], store_edge[k]);
      txn[store[k]].must_hit = 1'b1;
    end
    miss = deferred_miss(1, set_line[WAYS], CLASS);
    take_at(miss, first - 1);

    // The stores ahead of the slots may give way to a waiting readout beat, so only their first
    // acceptance is held. The miss must take no record of port 1.
    expect_progress(what, victim, first, STORE_BOUND);
    wait_idle(2000);
    if (txn[victim].first_accept_cycle != first || txn[victim].retries == 0) begin
      bench::fail($sformatf("%s: X taken first in cycle %0d and answered after %0d RETRY, planned for cycle %0d and refused there",
                            what, txn[victim].first_accept_cycle, txn[victim].retries, first));
    end
    if (txn[opening].first_accept_cycle != first - 2 || txn[opening].retries != 0) begin
      bench::fail($sformatf("%s: the store ahead of X taken first in cycle %0d and answered after %0d RETRY, planned for cycle %0d and none",
                            what, txn[opening].first_accept_cycle, txn[opening].retries, first - 2));
    end
    for (int k = 0; k < FRAMES; k++) begin
      if (txn[store[k]].first_accept_cycle != store_edge[k]) begin
        bench::fail($sformatf("%s: store %0d taken first in cycle %0d, planned for cycle %0d", what, k,
                              txn[store[k]].first_accept_cycle, store_edge[k]));
      end
    end
    if (txn[miss].first_accept_cycle != first - 1 || txn[miss].status != ST_MISS || txn[miss].retries != 0) begin
      bench::fail($sformatf("%s: the miss in set 40 taken first in cycle %0d and answered %s after %0d RETRY, planned for cycle %0d",
                            what, txn[miss].first_accept_cycle, status_text(txn[miss].status), txn[miss].retries, first - 1));
    end

    // The readout ends and D reaches memory
    index = send_fill_beats(miss, 0, 1, 2, 3, model::memory_line(set_line[WAYS]));
    wait_idle(4000);
    tick(100);
    if (model::memory_line(set_line[0]) != model::latest_line(set_line[0])) begin
      bench::fail($sformatf("%s: dirty victim %h never reached memory", what, set_line[0]));
    end
    for (int b = 0; b < 4; b++) begin
      index = read_line_beat(2, set_line[WAYS], b, CLASS);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
  endtask

  // INSTALL BEHIND TAG WRITERS
  // Class 4 moves to base 144 with log2 4, so line X of slice 3 moves from set 32 to set 36 and
  // no other line of the class moves. Port 2 misses on new lines of set 40 and sends the four
  // FILL beats of each back to back, so each turn of port 2 ends with a tag row write of set 40.
  // Port 3 reads lines of set 41 one beat at a time. The switch then gives the buffer its slot
  // right behind port 3, two slots behind the last slot of port 2, so every INSTALL beat that
  // reads the tag row of set 36 meets a tag write of another set two slots ahead. Port 0's READ
  // of X is answered RETRY until the line is installed.
  task automatic case_install_behind_writers();
    localparam int SLICE = 3;
    localparam int LINES = INSTALL_BOUND / 8 + 20;
    localparam int WAITING_PASSES = 8 * 5;   // take, three readouts, four INSTALL beats, five waiting passes each
    line_address_t moved;
    line_address_t writer_line [LINES];
    int            writer_miss [LINES];
    int            fill [LINES][4];
    longint        queued [LINES];
    int            probe;
    int            index;
    longint        committed;
    longint        first;
    longint        last;
    bit            taken;
    bit            given;
    int            given_retries;
    string         what;

    bench::note("case install_behind_writers");
    what = "install_behind_writers: INSTALL of a moved line behind tag writes of another set";
    moved = class_line(4, 0, SLICE);
    warm_lines(0, 4, moved, 1);
    for (int k = 0; k < WAYS; k++) begin
      warm_lines(3, 5, class_line(5, k, 4 + SLICE), 1);
    end
    wait_idle(4000);
    set_shadow(4, 8'd144, 4'd4);

    // Port 3 never sends two beats of a line in a row, so it holds the slice for one slot a turn
    for (int n = 0; n < 3 * LINES; n++) begin
      index = read_line_beat(3, class_line(5, n % WAYS, 4 + SLICE), (n / WAYS) % 4, 5);
      txn[index].must_hit = 1'b1;
    end
    for (int j = 0; j < LINES; j++) begin
      writer_line[j] = class_line(5, 300 + j, SLICE);
    end
    for (int j = 0; j < 4; j++) begin
      writer_miss[j] = deferred_miss(2, writer_line[j], 5);
    end

    fork
      // Port 2: misses M0 to M3, then FILL beats of M(j) and miss M(j + 4) in turn
      for (int j = 0; j < LINES; j++) begin
        wait_txn(writer_miss[j], 500);
        queued[j] = cycle;
        for (int b = 0; b < 4; b++) begin
          fill[j][b] = fill_of(writer_miss[j], 2, writer_line[j], b, 5);
          bench::submit(fill[j][b]);
        end
        if (j + 4 < LINES) begin
          writer_miss[j + 4] = deferred_miss(2, writer_line[j + 4], 5);
        end
      end

      begin
        tick(60);
        commit(4, 0, taken);
        committed = cycle;
        probe = read_line_beat(0, moved, 0, 4);
        txn[probe].must_hit = 1'b1;
        while (txn[probe].accept_cycle == 0) begin
          @(posedge clk_cache);
        end
        first = txn[probe].accept_cycle;
        expect_progress(what, probe, first, INSTALL_BOUND);
      end
    join

    // From the commit port 2 must offer a request at every turn and be served at each first try,
    // until one of its requests gives up its ports to a waiting pass. The resends then shift the
    // turns, and a resend can stand two slots ahead of the next waiting pass too, so from there
    // only the RETRY count of port 2 is held, to one for each waiting pass within INSTALL_BOUND.
    last = txn[probe].accept_cycle;
    given = 1'b0;
    given_retries = 0;
    for (int j = 0; j + 3 < LINES; j++) begin
      if (txn[writer_miss[j + 3]].accept_cycle < committed) begin
        continue;
      end
      if (txn[writer_miss[j + 3]].accept_cycle > last - 30) begin
        break;
      end
      if (!given && queued[j] >= txn[writer_miss[j + 3]].accept_cycle) begin
        bench::fail($sformatf("%s: FILL beats of line %0d queued in cycle %0d, after port 2 took miss %0d in cycle %0d",
                              what, j, queued[j], j + 3, txn[writer_miss[j + 3]].accept_cycle));
        break;
      end
      if (txn[writer_miss[j]].status != ST_MISS) begin
        bench::fail($sformatf("%s: miss %0d of port 2 answered %s", what, j, status_text(txn[writer_miss[j]].status)));
        break;
      end
      given = given || txn[writer_miss[j]].retries != 0;
      given_retries += txn[writer_miss[j]].retries;
      for (int b = 0; b < 4; b++) begin
        given = given || txn[fill[j][b]].retries != 0;
        given_retries += txn[fill[j][b]].retries;
      end
    end
    if (given_retries > WAITING_PASSES) begin
      bench::fail($sformatf("%s: port 2 answered RETRY %0d times while the install waited, more than %0d", what,
                            given_retries, WAITING_PASSES));
    end else if (given) begin
      bench::note($sformatf("%s: port 2 gave up its ports %0d times", what, given_retries));
    end
    wait_idle(4000);
    wait_walk(4000);
  endtask

  // ABANDONED RECORD
  // Port 0 writes beat 2 of X in edges T + 14k. Port 1's READ of beat 3 at T + 2 is refused for the
  // data macro, takes the port's record and is never sent again. From T + 16 port 1 reads beat 1
  // two slots behind each WRITE, and that READ is refused without a record until the abandoned one
  // is dropped.
  task automatic case_abandoned_refusal();
    localparam int FRAMES = ABANDONED_BOUND / STARVE_LOOP + 6;
    line_address_t x;
    int            write [FRAMES + 1];
    int            abandoned;
    int            victim;
    int            index;
    longint        start;
    longint        last;
    string         what;

    bench::note("case abandoned_refusal");
    what = "abandoned_refusal: port 1 READs behind WRITEs of port 0 after giving up a refused READ";
    x = class_line(3, 66, 37);
    warm_lines(2, 3, x, 1);
    wait_idle(2000);

    start = cycle + 20;
    for (int k = 0; k <= FRAMES; k++) begin
      write[k] = write_line_beat(0, x, 2, 3, bench::random_beat(), 16'hffff);
      take_at(write[k], start + STARVE_LOOP * k);
      txn[write[k]].must_hit = 1'b1;
    end
    abandoned = read_line_beat(1, x, 3, 3);
    take_at(abandoned, start + 2);
    txn[abandoned].raw = 1'b1;
    victim = read_line_beat(1, x, 1, 3);
    take_at(victim, start + STARVE_LOOP + 2);
    txn[victim].must_hit = 1'b1;
    txn[victim].resend_gap = 1;

    expect_starve_bound(what, victim, start + STARVE_LOOP + 2, ABANDONED_BOUND);
    if (txn[abandoned].first_accept_cycle != start + 2 || txn[abandoned].status != ST_RETRY) begin
      bench::fail($sformatf("%s: the abandoned READ was taken in cycle %0d and answered %s, not taken in cycle %0d and refused",
                            what, txn[abandoned].first_accept_cycle, status_text(txn[abandoned].status), start + 2));
    end

    // The READ must still be refused at the pass after the record's life, or the case did not wait for it
    if (txn[victim].accept_cycle < start + 2 + RECORD_LIFE) begin
      bench::fail($sformatf("%s: the READ was served in its pass of cycle %0d, before the abandoned record could be dropped",
                            what, txn[victim].accept_cycle));
    end
    last = txn[victim].accept_cycle;
    for (int k = 0; k <= FRAMES; k++) begin
      if (start + STARVE_LOOP * k < last - 2) begin
        expect_taken(what, $sformatf("WRITE %0d of port 0", k), write[k], start + STARVE_LOOP * k, 0,
                     start + STARVE_LOOP + 2);
      end
    end
    wait_idle(2000);
    for (int b = 1; b < 4; b += 2) begin
      index = read_line_beat(2, x, b, 3);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
  endtask

  // WAITING READS OF ONE PORT
  // Class 4 under its reset entry, slice 2. L0 to L7 are the only lines of eight swept sets, so
  // each sits in way 0 and shares its data and check macros with the others. L1 and L2 are dirty,
  // so the partial WRITEs of ports 2 and 3 write no tag row. In loops of 14 edges from T port 2
  // writes L1 at offset 4 and port 3 writes L2 at offset 8, each again in the cycle after its
  // response. Port 1 reads a beat of L3 to L7 at offset 6, two slots behind port 2, and sends it
  // again 15 edges after its RETRY, at offset 5 two loops on. Two of these READs then hold entries
  // of port 1 at every loop. From loop 2 port 1 reads beat 1 of L0 at offset 10, two slots behind
  // port 3, and sends it again in the cycle after each RETRY.
  localparam int HELD_CLASS   = 4;
  localparam int HELD_SLICE   = 2;
  localparam int HELD_BOUND   = 2 * STARVE_LOOP + 13;   // three passes of the READ of L0
  localparam int HELD_RETRIES = 2;                      // RETRY of the READ of L0 before its OK
  localparam int REREAD_GAP   = 15;                     // RETRY to the next acceptance of an offset-6 READ
  localparam int REREAD_BOUND = 2;                      // passes of an offset-6 READ
  localparam int REREAD_LIMIT = 10;                     // passes sent, so each READ ends before its beat comes round
  localparam int HELD_FRAMES  = 24;                     // loops of both_entries_held
  localparam int AHEAD_CYCLES = 3000;                   // cycles of loops in resent_reads_ahead while L0 is open
  localparam int AHEAD_TAIL   = 6;                      // loops in resent_reads_ahead after the answer to L0

  int     held_writes [$];
  int     held_passes [$];           // one transaction a pass of an offset-6 READ
  longint held_pass_edges [$];
  longint held_writers_end;          // last edge at which a writer may be taken first

  task automatic settle();
    @(posedge clk_cache);
    #(cache_period / 4.0);
  endtask

  // Each WRITE is queued in the cycle of the previous one's final response, so that it is taken
  // two edges after it whatever RETRY came before.
  task automatic held_writer(int port, line_address_t line, longint first_edge);
    longint next_edge;
    int     index;
    next_edge = first_edge;
    while (next_edge <= held_writers_end) begin
      index = write_line_beat(port, line, 2, HELD_CLASS, bench::random_beat(), 16'h0ff0);
      take_at(index, next_edge);
      txn[index].resend_gap = 1;
      txn[index].must_hit = 1'b1;
      held_writes.push_back(index);
      while (!txn[index].done) begin
        settle();
      end
      next_edge = txn[index].response_cycle + 2;
    end
  endtask

  // Class 4 under its reset entry and L0 to L7 in way 0 of their sets, then L1 and L2 dirty. L0 to
  // L7 may have been sent by an earlier case of the run, and are then read as hits in place of misses.
  task automatic prepare_held_lines(string what, ref line_address_t line [8]);
    bit          cached [8];
    int          index;
    int          history;
    logic [31:0] active;

    history = txn.size();
    for (int k = 0; k < 8; k++) begin
      line[k] = class_line(HELD_CLASS, 80, 4 * k + HELD_SLICE);
      cached[k] = 1'b0;
    end

    // Reset entry of class 4
    if (active_base[HELD_CLASS] != RESET_BASE_STEP * 8'(HELD_CLASS) || active_log2[HELD_CLASS] != RESET_LOG2) begin
      remap(HELD_CLASS, RESET_BASE_STEP * 8'(HELD_CLASS), RESET_LOG2);
      wait_walk(4000);
    end
    reg_read(REG_ACTIVE + 12'(4 * HELD_CLASS), 0, active);
    if (active[11:0] != model::entry_word(RESET_BASE_STEP * 8'(HELD_CLASS), RESET_LOG2)) begin
      bench::fail($sformatf("%s: ACTIVE_%0d reads %h, not the reset entry", what, HELD_CLASS, active));
    end

    // Preconditions: swept sets that only L0 to L7 entered, no other class in the range, responses never stalled
    for (int i = 0; i < history; i++) begin
      line_address_t sent;
      int            match;
      if (txn[i].class_id != HELD_CLASS || model::slice_of(model::line_of(txn[i].address)) != HELD_SLICE) begin
        continue;
      end
      sent = model::line_of(txn[i].address);
      match = -1;
      for (int k = 0; k < 8; k++) begin
        if (line[k] == sent) begin
          match = k;
        end
      end
      if (match < 0) begin
        bench::fail($sformatf("%s: line %h of class %0d in slice %0d was sent earlier in the run, so its sets are not as swept",
                              what, sent, HELD_CLASS, HELD_SLICE));
        break;
      end
      cached[match] = 1'b1;
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      int base;
      int size;
      base = int'(active_base[c]);
      size = 1 << active_log2[c];
      if (c != HELD_CLASS && base < 32 * (HELD_CLASS + 1) && base + size > 32 * HELD_CLASS) begin
        bench::fail($sformatf("%s: class %0d (base %0d, %0d sets) overlaps the sets of class %0d", what, c, base, size,
                              HELD_CLASS));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (rsp_ready_percent[p] != 100 || rsp_hold[p]) begin
        bench::fail($sformatf("%s: rsp%0d_ready is not held high", what, p));
      end
    end

    // L0 to L7 in way 0, then L1 and L2 dirty
    for (int k = 0; k < 8; k++) begin
      index = read_line_beat(0, line[k], 0, HELD_CLASS);
      if (cached[k]) begin
        txn[index].must_hit = 1'b1;
      end else begin
        txn[index].must_miss = 1'b1;
      end
    end
    wait_idle(2000);
    for (int k = 1; k <= 2; k++) begin
      index = write_line_beat(0, line[k], 0, HELD_CLASS, bench::random_beat(), 16'hffff);
      txn[index].must_hit = 1'b1;
    end
    wait_idle(2000);
    for (int k = 1; k <= 2; k++) begin
      if (model::memory_line(line[k]) == model::latest_line(line[k])) begin
        bench::fail($sformatf("%s: L%0d is not dirty after its full-strobe WRITE", what, k));
      end
    end
  endtask

  // Port 1 starts an offset-6 READ in each loop up to max_frames. With tail above zero it stops
  // tail loops after the READ of L0 is answered.
  task automatic held_loops(string what, int max_frames, int tail);
    line_address_t line [8];
    logic [511:0]  memory_before [3];
    int            first_pass [$];
    int            last_pass [$];
    int            passes [$];
    longint        due [$];
    int            frames;
    int            victim;
    int            index;
    int            refused_first;
    int            most_passes;
    longint        start;
    longint        victim_edge;
    longint        last;
    longint        took;

    prepare_held_lines(what, line);
    for (int k = 1; k <= 2; k++) begin
      memory_before[k] = model::memory_line(line[k]);
    end

    start = cycle + 40;
    victim_edge = start + 2 * STARVE_LOOP + 10;
    victim = -1;
    frames = 0;
    held_writes.delete();
    held_passes.delete();
    held_pass_edges.delete();
    held_writers_end = start + STARVE_LOOP * (max_frames + 3) + 8;

    fork
      held_writer(2, line[1], start + 4);
      held_writer(3, line[2], start + 8);

      // Port 1 queues each pass three edges ahead of its next_edge. An offset-6 READ is sent as one raw
      // transaction a pass, so that no pass waits in the driver behind the resend of the READ of L0.
      begin
        bit     busy;
        bit     more;
        longint next_due;
        busy = 1'b1;
        more = 1'b1;
        while (busy) begin
          settle();
          if (victim < 0 && victim_edge <= cycle + 3) begin
            victim = read_line_beat(1, line[0], 1, HELD_CLASS);
            take_at(victim, victim_edge);
            txn[victim].resend_gap = 1;
            txn[victim].must_hit = 1'b1;
          end
          busy = victim < 0;

          // Next loop's offset-6 READ
          if (more) begin
            next_due = start + STARVE_LOOP * frames + 6;
            if (frames == max_frames
                || (tail > 0 && victim >= 0 && txn[victim].done
                    && next_due > txn[victim].response_cycle + STARVE_LOOP * tail)) begin
              more = 1'b0;
              held_writers_end = start + STARVE_LOOP * (frames + 3) + 8;
            end else if (next_due <= cycle + 3) begin
              due.push_back(next_due);
              passes.push_back(0);
              first_pass.push_back(-1);
              last_pass.push_back(-1);
              frames++;
            end
          end
          busy |= more;

          // Passes of the offset-6 READs
          for (int k = 0; k < frames; k++) begin
            if (due[k] != 0 && due[k] <= cycle + 3) begin
              index = read_line_beat(1, line[3 + k % 5], (1 + k / 5) % 4, HELD_CLASS);
              take_at(index, due[k]);
              txn[index].raw = 1'b1;
              txn[index].must_hit = 1'b1;
              if (passes[k] == 0) begin
                first_pass[k] = index;
              end
              last_pass[k] = index;
              passes[k]++;
              held_passes.push_back(index);
              held_pass_edges.push_back(due[k]);
              due[k] = 0;
            end else if (due[k] == 0 && txn[last_pass[k]].done && txn[last_pass[k]].status == ST_RETRY) begin
              if (passes[k] >= REREAD_LIMIT) begin
                continue;
              end
              due[k] = txn[last_pass[k]].response_cycle + REREAD_GAP;
            end
            if (due[k] != 0 || !txn[last_pass[k]].done) begin
              busy = 1'b1;
            end
          end
        end
      end
    join
    wait_txn(victim, 4000);
    wait_idle(2000);

    // The conflict must have been set up: every pass of port 1 and every WRITE taken on its next_edge
    // until the READ of L0 ended, the first three offset-6 READs and the first pass of L0 refused.
    last = txn[victim].accept_cycle;
    for (int j = 0; j < held_passes.size(); j++) begin
      if (held_pass_edges[j] < last && txn[held_passes[j]].accept_cycle != held_pass_edges[j]) begin
        bench::fail($sformatf("%s: a pass of port 1 at %h taken in cycle %0d, planned for cycle %0d", what,
                              txn[held_passes[j]].address, txn[held_passes[j]].accept_cycle, held_pass_edges[j]));
      end
    end
    for (int p = 2; p <= 3; p++) begin
      longint offset;
      offset = p == 2 ? 4 : 8;
      index = -1;
      foreach (held_writes[n]) begin
        if (index < 0 && txn[held_writes[n]].port == p) begin
          index = held_writes[n];
        end
      end
      if (index < 0 || txn[index].first_accept_cycle != start + offset) begin
        bench::fail($sformatf("%s: port %0d's first WRITE taken in cycle %0d, planned for cycle %0d", what, p,
                              index < 0 ? 0 : txn[index].first_accept_cycle, start + offset));
      end
      for (int n = 0; n < held_writes.size(); n++) begin
        index = held_writes[n];
        if (txn[index].port == p && txn[index].first_accept_cycle < last
            && ((txn[index].first_accept_cycle - start - offset) % STARVE_LOOP != 0
                || (txn[index].accept_cycle - start - offset) % STARVE_LOOP != 0)) begin
          bench::fail($sformatf("%s: WRITE %0d of port %0d taken in cycles %0d and %0d, off its loop at offset %0d", what, n,
                                p, txn[index].first_accept_cycle, txn[index].accept_cycle, offset));
          break;
        end
      end
    end
    refused_first = 0;
    most_passes = 0;
    for (int k = 0; k < frames; k++) begin
      if (txn[first_pass[k]].status == ST_RETRY) begin
        refused_first++;
      end else if (k < 3) begin
        bench::fail($sformatf("%s: offset-6 READ %0d answered %s at its first pass, so it did not meet port 2's WRITE",
                              what, k, status_text(txn[first_pass[k]].status)));
      end
      if (passes[k] > most_passes) begin
        most_passes = passes[k];
      end
    end
    if (txn[victim].first_accept_cycle != victim_edge || txn[victim].retries == 0) begin
      bench::fail($sformatf("%s: the READ of L0 taken first in cycle %0d after %0d RETRY, planned for cycle %0d and refused there",
                            what, txn[victim].first_accept_cycle, txn[victim].retries, victim_edge));
    end
    if (last - longint'(STARVE_LOOP) * txn[victim].retries != victim_edge) begin
      bench::fail($sformatf("%s: the READ of L0 taken last in cycle %0d after %0d RETRY, not every %0d cycles from cycle %0d",
                            what, last, txn[victim].retries, STARVE_LOOP, victim_edge));
    end
    for (int k = 1; k <= 2; k++) begin
      if (model::memory_line(line[k]) != memory_before[k]) begin
        bench::fail($sformatf("%s: L%0d was written back during the case", what, k));
      end
    end

    // The READ of L0 at its third pass
    took = txn[victim].response_cycle - victim_edge;
    if (txn[victim].status != ST_OK || took > HELD_BOUND) begin
      bench::fail($sformatf("%s: the READ of L0 answered %s at answer %0d (%0d RETRY), %0d cycles after its first acceptance in cycle %0d, bound %0d",
                            what, status_text(txn[victim].status), txn[victim].retries + 1, txn[victim].retries, took,
                            victim_edge, HELD_BOUND));
    end else if (txn[victim].retries != HELD_RETRIES) begin
      bench::fail($sformatf("%s: the READ of L0 answered OK after %0d RETRY, %0d cycles after its first acceptance, before its third pass",
                            what, txn[victim].retries, took));
    end else begin
      bench::note($sformatf("%s: the READ of L0 answered OK %0d cycles after its first acceptance, after %0d RETRY", what,
                            took, txn[victim].retries));
    end

    // Each offset-6 READ within two passes
    for (int k = 0; k < frames; k++) begin
      if (txn[last_pass[k]].status != ST_OK || passes[k] > REREAD_BOUND) begin
        bench::fail($sformatf("%s: offset-6 READ %0d answered %s at pass %0d, %0d cycles after its first acceptance, bound %0d passes",
                              what, k, status_text(txn[last_pass[k]].status), passes[k],
                              txn[last_pass[k]].response_cycle - txn[first_pass[k]].accept_cycle, REREAD_BOUND));
      end
    end
    bench::note($sformatf("%s: %0d of %0d offset-6 READs refused at their first pass, %0d passes at most, over %0d cycles from cycle %0d",
                          what, refused_first, frames, most_passes, STARVE_LOOP * frames, start));

    // Read back what the case wrote
    for (int k = 1; k <= 2; k++) begin
      for (int b = 0; b < 4; b += 2) begin
        index = read_line_beat(0, line[k], b, HELD_CLASS);
        txn[index].must_hit = 1'b1;
      end
    end
    wait_idle(2000);
  endtask

  task automatic case_both_entries_held();
    bench::note("case both_entries_held");
    held_loops("both_entries_held: port 1 READs L0 two slots behind port 3 while two READs hold its entries", HELD_FRAMES,
               0);
  endtask

  // The input of a field report. The offset-6 READs go on for AHEAD_CYCLES, or for AHEAD_TAIL loops
  // past the answer to L0, so that a READ of L0 held back for good shows as such.
  task automatic case_resent_reads_ahead();
    bench::note("case resent_reads_ahead");
    held_loops("resent_reads_ahead: port 1 READs L0 two slots behind port 3 while its offset-6 READs are sent again",
               AHEAD_CYCLES / STARVE_LOOP + 1, AHEAD_TAIL);
  endtask

  // POOL PRESSURE
  // The lines of both_entries_held, in blocks of four slots of slice 2. Ports 1 and 3 write bytes 4
  // to 11 of a beat of L1 and of L2 in the first two slots, and the READs in the other two are refused
  // for the data macro. A READ of port 0 or 2 refused there is never sent again, so its entry stays
  // held until it expires. A round is such READs and then a victim of port 1 or 3, which takes the
  // lowest free entry and is sent again in the cycle after its RETRY. Port 0 or 2 writes bytes 0 to 3
  // and 12 to 15 of L1 or L2 two slots ahead of that resend and never sends the WRITE again.
  localparam int POOL_LOOP  = 13;                // victim's first pass to its second
  localparam int POOL_BOUND = POOL_LOOP + 12;    // two passes
  localparam int POOL_GIVER = POOL_LOOP - 2;     // victim's first pass to the WRITE that gives way

  localparam int POOL_READ_LINES [6] = '{0, 3, 4, 5, 6, 7};

  function automatic int pool_write(int port, line_address_t line, int beat, logic [15:0] strobe, longint planned);
    int index;
    index = write_line_beat(port, line, beat, HELD_CLASS, bench::random_beat(), strobe);
    take_at(index, planned);
    txn[index].raw = 1'b1;
    txn[index].must_hit = 1'b1;
    return index;
  endfunction

  // The line follows from the slot, so that neighbouring slots read different sets, and the beat is the
  // first that the port has not read yet in the sequence.
  function automatic int pool_fill(string what, ref line_address_t line [8], input int port, longint planned,
                                   ref bit used [int]);
    int k;
    int index;
    k = POOL_READ_LINES[planned % 6];
    for (int beat = 0; beat < 4; beat++) begin
      if (!used.exists(32 * port + 4 * k + beat)) begin
        used[32 * port + 4 * k + beat] = 1'b1;
        index = read_line_beat(port, line[k], beat, HELD_CLASS);
        take_at(index, planned);
        txn[index].raw = 1'b1;
        return index;
      end
    end
    bench::fail($sformatf("%s: port %0d has read every beat of L%0d in this sequence", what, port, k));
    return -1;
  endfunction

  // Round 0 has first_fills READs ahead of its victim, odd rounds none and later even rounds one. The
  // victims alternate between first_port and the other odd port. The last round has fills_after READs
  // behind its victim.
  task automatic pool_sequence(string what, ref line_address_t line [8], input int first_port, int first_fills,
                               int rounds, int fills_after);
    int     writer [$];
    longint writer_edge [$];
    int     fill [$];
    longint fill_edge [$];
    int     giver [$];
    longint giver_edge [$];
    int     victim [$];
    longint victim_edge [$];
    bit     used [int];
    int     blocks;
    int     fills;
    int     index;
    int     answered;
    longint start;
    longint base;
    longint planned;
    longint took;

    start = cycle + 20;
    base = start;
    blocks = 0;
    fills = 0;
    for (int r = 0; r < rounds; r++) begin
      int     port;
      int     leading;
      int     items;
      longint victim_at;
      port = r % 2 == 0 ? first_port : 4 - first_port;
      leading = r == 0 ? first_fills : (r % 2 == 0 ? 1 : 0);
      items = leading + 1 + (r == rounds - 1 ? fills_after : 0);

      for (int n = 0; n < items; n++) begin
        if (n % 2 == 0) begin
          writer.push_back(pool_write(1, line[1], blocks % 4, 16'h0ff0, base));
          writer_edge.push_back(base);
          writer.push_back(pool_write(3, line[2], blocks % 4, 16'h0ff0, base + 1));
          writer_edge.push_back(base + 1);
          blocks++;
        end
        planned = base + 2 + n % 2;
        if (n == leading) begin
          index = read_line_beat(port, line[POOL_READ_LINES[planned % 6]], victim.size() % 4, HELD_CLASS);
          take_at(index, planned);
          txn[index].resend_gap = 0;
          txn[index].must_hit = 1'b1;
          victim.push_back(index);
          victim_edge.push_back(planned);
          victim_at = planned;
        end else begin
          fill.push_back(pool_fill(what, line, fills % 2 == 0 ? 0 : 2, planned, used));
          fill_edge.push_back(planned);
          fills++;
        end
        if (n % 2 == 1) begin
          base += 4;
        end
      end

      // Each port writes a row of L1 or L2 at most once in the sequence, so no WRITE meets an entry of its own
      planned = victim_at + POOL_GIVER;
      index = giver.size();
      giver.push_back(pool_write(index % 2 == 0 ? 0 : 2, line[(index / 2) % 2 == 0 ? 1 : 2], (index / 4) % 4, 16'hf00f,
                                 planned));
      giver_edge.push_back(planned);
      base = victim_at + POOL_LOOP + 1;
    end

    foreach (victim[v]) begin
      wait_txn(victim[v], 4000);
    end
    wait_idle(2000);

    // Victims
    for (int v = 0; v < victim.size(); v++) begin
      index = victim[v];
      took = txn[index].response_cycle - victim_edge[v];
      if (txn[index].first_accept_cycle != victim_edge[v] || txn[index].retries != 1
          || txn[index].accept_cycle != victim_edge[v] + POOL_LOOP) begin
        bench::fail($sformatf("%s: victim %0d of port %0d taken first in cycle %0d and last in cycle %0d after %0d RETRY, planned for cycles %0d and %0d",
                              what, v, txn[index].port, txn[index].first_accept_cycle, txn[index].accept_cycle,
                              txn[index].retries, victim_edge[v], victim_edge[v] + POOL_LOOP));
      end
      if (txn[index].status != ST_OK || took > POOL_BOUND) begin
        bench::fail($sformatf("%s: victim %0d of port %0d answered %s %0d cycles after its first acceptance, bound %0d",
                              what, v, txn[index].port, status_text(txn[index].status), took, POOL_BOUND));
      end
    end

    // Setup
    for (int n = 0; n < writer.size(); n++) begin
      index = writer[n];
      if (txn[index].first_accept_cycle != writer_edge[n] || txn[index].status != ST_OK) begin
        bench::fail($sformatf("%s: WRITE of port %0d planned for cycle %0d taken in cycle %0d and answered %s",
                              what, txn[index].port, writer_edge[n], txn[index].first_accept_cycle,
                              status_text(txn[index].status)));
      end
    end
    for (int n = 0; n < fill.size(); n++) begin
      index = fill[n];
      if (index >= 0 && (txn[index].first_accept_cycle != fill_edge[n] || txn[index].status != ST_RETRY)) begin
        bench::fail($sformatf("%s: READ of port %0d planned for cycle %0d taken in cycle %0d and answered %s, so it holds no entry",
                              what, txn[index].port, fill_edge[n], txn[index].first_accept_cycle,
                              status_text(txn[index].status)));
      end
    end
    for (int n = 0; n < giver.size(); n++) begin
      index = giver[n];
      if (txn[index].first_accept_cycle != giver_edge[n] || txn[index].status != ST_RETRY) begin
        bench::fail($sformatf("%s: WRITE of port %0d two slots ahead of victim %0d's second pass taken in cycle %0d and answered %s, planned for cycle %0d and RETRY",
                              what, txn[index].port, n, txn[index].first_accept_cycle, status_text(txn[index].status),
                              giver_edge[n]));
      end
    end
    answered = 0;
    foreach (victim[v]) begin
      if (txn[victim[v]].status == ST_OK && txn[victim[v]].retries == 1) begin
        answered++;
      end
    end
    bench::note($sformatf("%s: %0d of %0d victims answered OK at their second pass, %0d READs left waiting, from cycle %0d",
                          what, answered, victim.size(), fill.size(), start));

    // Every entry expires before the next sequence
    tick(RECORD_LIFE);
  endtask

  // Sequences: first victim's port, READs ahead of it, rounds, READs behind the last victim. The
  // victims take entries 0, 3 and 6, 1, 4 and 7, 2, 5 and 8, 7, 10 and 13, 8 and 11, 9 and 12, then
  // 14, 15 and 16 alone. In the last sequence every refusal drops an entry while the victim waits in
  // entry 0.
  localparam int POOL_SEQUENCES = 10;
  localparam int POOL_PLAN [POOL_SEQUENCES][4] = '{
    '{1, 0, 6, 0}, '{3, 1, 6, 0}, '{1, 2, 6, 0}, '{3, 7, 6, 0}, '{1, 8, 4, 0}, '{3, 9, 4, 0},
    '{1, 14, 1, 0}, '{3, 15, 1, 0}, '{1, 17, 1, 0}, '{3, 16, 1, 4}};

  task automatic case_pool_pressure();
    line_address_t line [8];
    int            index;

    bench::note("case pool_pressure");
    prepare_held_lines("pool_pressure", line);
    wait_idle(2000);
    tick(RECORD_LIFE);
    for (int q = 0; q < POOL_SEQUENCES; q++) begin
      pool_sequence($sformatf("pool_pressure: %0d READs ahead of the first victim", POOL_PLAN[q][1]), line,
                    POOL_PLAN[q][0], POOL_PLAN[q][1], POOL_PLAN[q][2], POOL_PLAN[q][3]);
    end

    for (int k = 1; k <= 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        index = read_line_beat(0, line[k], b, HELD_CLASS);
        txn[index].must_hit = 1'b1;
      end
    end
    wait_idle(2000);
  endtask
