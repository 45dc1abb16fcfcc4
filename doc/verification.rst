============
Verification
============

The top-level testbench ``slc_tb`` drives ``slc_top`` from its pins only. We wrote it from
the requirements, the architecture, the design review and the interface specification, not
from the RTL. Four requester drivers, an AXI4 write subordinate with its memory image and an
AHB-Lite manager surround the design, and a reference model judges every response. Verilator
builds it with ``--binary --timing``, and it runs once for each plusargs entry, from the
project's root, with ``+period_ns`` added last for ``clk_cache``.

Bench
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``model/slc_model.sv``
     - Package ``slc_model`` with the latest value of every beat, the memory image, the
       class table and the remap functions.
   * - ``tb/slc_tb_pkg.sv``
     - Package ``slc_tb_pkg`` with the transactions, port queues, knobs, statistics, the
       random generator and the AHB command queue.
   * - ``tb/slc_tb_requester.sv``
     - One requester port. It offers requests, resends on RETRY, fills after a MISS and
       checks every response.
   * - ``tb/slc_tb_axi.sv``
     - AXI4 write subordinate with back-pressure, B responses out of order and the memory
       image.
   * - ``tb/slc_tb_ahb.sv``
     - AHB-Lite manager with pipelined transfers.
   * - ``tb/slc_tb_watchdog.sv``
     - Cycle, progress and error limits.
   * - ``tb/slc_tb.sv``, ``tb/slc_tb_tasks.svh``, ``tb/slc_tb_tests.svh``,
       ``tb/slc_tb_progress_tests.svh``
     - Clocks, resets, the design instance ``dut``, the shared tasks and the runs.

The bench does not reach inside ``dut``, uses no DPI, writes no file and overrides no
parameter. Its random numbers come from its own generator, seeded by ``+seed``, so a run
depends only on its plusargs and on the design. A run stops after 10 failures, and
``+error_limit=N`` raises the limit when a run is debugged.

Every run starts with both resets asserted from time zero and released after their minimum
lengths of 32 ``clk_cache`` and 8 ``clk_fabric`` cycles. No output is judged before a reset
has acted, so gate-level runs may start from a random state. ``clk_fabric`` runs at 2.5 ns
in every run, and ``clk_test`` at 2.0 ns in the scan run.

How responses are judged
========================

The model keeps, for every beat that the bench has touched, the value left by every WRITE
answered OK, the bytes of writes not yet answered, and the last 16 writes. Memory that was
never written holds a hash of its address.

- A READ answered OK must return the beat as it was before or after the one write that met
  it. When more writes met it, every byte must hold a value that some serial order allows.
- A MISS is legal only when the memory image holds the latest value of the whole line, so a
  dirty line that is cached or in flight can never be answered MISS. After a MISS the driver
  fills the line from the memory image with the missed request's id, in a random beat order
  where the run asks for one.
- Every AXI burst must carry the latest value of its line. Two bursts of one line may not be
  outstanding at once, and outstanding bursts must have distinct ids. The burst fields,
  strobes, WLAST and the stability of valid and payload are checked on every beat.
- RETRY is resent, up to 4,000 times for one request. Runs that check that a case ends
  lower the bound to 50 or 300. ERROR is legal only for reserved operations and where a run
  has injected an error.
- Every response must carry the id of the oldest outstanding request of its port, and a port
  may never hold more than 13 outstanding requests.
- The bench never offers a second request to a beat that is still outstanding on the same
  port, nor a WRITE to a byte that another port is still writing. The one exception is the
  one-port pair in ``write_then_read``.
- At the end of every run the seven error counters are read over AHB and must lie in the
  ranges that the run has set, which are zero unless errors were injected. Every CLASS and
  ACTIVE entry must match the bench's copy of the table.

A cache reset is judged the same way wherever it occurs. From the third clock edge of the
reset no port may take a request or give a response, and the AXI valids must be low. The
``reset_first_edge`` case judges from the first edge instead (see Reset outputs, injections
and progress). The driver of every port offers a READ throughout the reset, so the READ is
taken in the first cycle that ready is high again. Ready may not rise within 64 cycles of
the release, because the tag sweep takes one set a cycle. After the reset the model's latest
values fall back to the memory image.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 17 53 14 16

   * - Plusargs
     - Cases
     - Covers
     - Figures
   * - ``+test=workload``
     - Port p warms a page of 64 lines of class p. One isolated hit on each port gives the
       latency. Aligned read streams are measured over 4,096 cycles after 300 cycles of
       settling. Random beats of the pages and full-strobe write streams follow, each
       measured over 2,048 cycles. Then the read streams run while class 0 migrates to base
       128, and the power window runs from the commit to the end of the walk. Every read of
       a page must hit, apart from class 0's during the walk.
     - DR-2, DR-3, SR-5
     - ``hit_latency_cycles``, ``lines_per_kcycle``, ``random_lines_per_kcycle``,
       ``write_lines_per_kcycle``, ``power_window_start_ns``, ``power_window_end_ns``
   * - ``+test=axi +seed=1``
     - Every port reads and writes, in full and in part, 12 lines in each of two sets a
       slice of its own class. AWREADY is high 40% of cycles, WREADY 50%, B responses wait
       up to 40 cycles, and the memory port stalls for 250 of every 1,150 cycles. Every line
       is read back at the end, and at least 100 writebacks are required.
       ``migration_writebacks`` moves class 5 while other lines are written back and the
       memory port stalls, so that two buffer lines of one slice finish in one cycle.
       WLAST must be low whenever WVALID is.
     - memory port, MISS rule
     -
   * - ``+test=forward``
     - ``line_write_read`` writes the four beats of a line back to back, in full and in
       part, and reads them. ``write_then_read`` pairs a WRITE and a READ of one beat in
       adjacent cycles, on one port and on two. ``two_port_byte_write`` has two ports write
       different bytes of one word zero to two cycles apart. ``two_way_dirty_evict`` has two
       ports dirty two ways of one set, then misses to that set until both lines reach
       memory. ``store_beside_read`` and ``model_overwrite`` follow. In
       ``periodic_writer`` port 1 must complete a request behind a periodic writer of the
       same beat within ``PROGRESS_BOUND`` cycles, and in ``conflict_behind_writer`` within
       ``CONFLICT_BOUND`` cycles behind a periodic writer of another row of its data macro
       or of a tag row of another set.
       ``forward_kept_error`` and ``forward_injected_error`` judge a request one slot behind
       a store over an uncorrectable word and one behind a write that takes an injected
       error. ``pipelined_fills``, ``second_refusal`` and ``install_behind_writers`` hold a
       READ, a second refused request of one port and a fourth INSTALL beat behind writers,
       and ``abandoned_refusal`` holds a READ behind the record of a request that is never
       sent again. ``both_entries_held`` and ``resent_reads_ahead`` hold a READ of port 1
       behind a partial writer while other READs of the port wait ahead of it.
       ``pool_pressure`` holds up to 16 entries of one slice's pool with READs that are
       never sent again, and victims of ports 1 and 3 in entries 0 to 16 must be served
       at their second pass. Each must end within its own bound.
     - DR-1, DR-14
     -
   * - ``+test=latency``
     - ``hit_latency`` allows 13 cycles at most. In ``one_port_rate`` one port alone must
       reach 0.99 beats a cycle. In ``rsp_stall_one_port`` port 0 holds ``rsp_ready`` low,
       must hold exactly 13 requests, and the other ports must keep 0.95 beats a cycle.
       ``rsp_random_stall`` raises ``rsp_ready`` in 35% to 95% of cycles.
     - DR-3
     -
   * - ``+test=remap +seed=2``
     - In ``remap_live_traffic`` class 1 moves while every class reads and writes, and
       every access must hit. ``commit_during_migration`` requires ERROR for a COMMIT of
       class 5 and of class 1 during that walk, and ``commit_invalid_entry`` for three
       invalid entries. ``remap_grow`` and ``remap_shrink`` move class 3. Lines that keep
       their set must hit, and lines that find no room are written back. In
       ``fill_after_walk`` a miss is followed by a walk and its FILL is dropped, then eight
       misses in one slice must all get MISS and hit after their FILLs. ``two_class_line``
       shows that a line under two classes keeps two copies. In
       ``walk_behind_held_entries`` six deferred misses hold pending entries 0 to 5 of
       slice 0 while class 6 shrinks into a set full of its own dirty lines, and those
       lines must still hit after the walk. ``register_access`` requires
       ERROR with no effect for sub-word, unmapped and misaligned transfers and writes to
       read-only registers, zero from write-only registers, no effect from IDLE transfers,
       and the new value from a CLASS read in the data phase of its own write.
     - DR-4, DR-6, DR-13, SR-3
     -
   * - ``+test=fill``
     - ``refused_fourth_beat`` has a full-strobe WRITE's tag-row write refuse the fourth
       FILL beat two slots behind it, and the READ behind that beat must not take a pending
       entry, so that a following miss gets MISS. ``fill_any_order`` sends three beats, a
       READ that must get RETRY, then the last beat. ``fill_store_conflict`` sends FILL beats in the same cycles as partial stores to
       the set. ``victim_access`` reads and writes every line of a full set between a MISS
       and its last FILL beats, with clean and with dirty lines. ``fill_before_readout``
       evicts twelve dirty lines with the memory port stalled, and at least one FILL beat
       must get RETRY. ``late_fill_new_reservation`` sends a FILL with inverted data for a
       cancelled miss, once from another port and once from the same port with a new id.
       In ``readout_behind_stores`` a store stream stands two slots ahead of every
       maintenance slot while a dirty victim waits for its readout, and the FILL of the
       reservation must complete within ``READOUT_BOUND`` cycles. In
       ``store_ahead_of_readout`` a refused store waits two slots ahead of readout beats that
       were refused after it, and it must be answered within ``STORE_BOUND`` cycles.
     - DR-5, DR-12, SR-1, SR-4
     -
   * - ``+test=ecc``
     - ``data_error_single``, ``data_error_double`` and ``tag_error_single`` inject through
       INJECT and read the counters. In ``tag_error_double`` the line must get ERROR within
       50 retries, a good way of the set must still hit and a miss in the set must get
       ERROR. ``walk_broken_way`` walks that set, ``clear_broken`` requires misses in it to
       be served again, and ``axi_error_response`` answers one writeback SLVERR.
       ``tag_injection_refused`` times a scrub read onto a clean row.
       ``tag_injection_on_fill`` requires a tag injection armed before a miss to an invalid
       way to land on the FILL completion. ``inject_other_kind`` arms one kind of injection
       and then the other, and only the second may act.
     - DR-9
     -
   * - ``+test=reset +seed=3``
     - ``reset_cache_alone`` runs twice in mid-traffic. STATUS and COMMIT must get ERROR
       during it, CLASS_0 must read, and every pool line must miss after it.
       ``reset_fabric_alone`` runs in mid-traffic with a read and then a write in the first
       cycle after the release, while the ports keep working. ``reset_both_minimum`` applies
       both resets four times, in either order. In ``reset_copy_waits`` a cache reset falls
       inside a long fabric reset, and no port may open before the fabric reset ends.
       ``reset_commit_parity`` applies each reset alone after one and after two commits and
       requires that no migration starts. ``reset_handshake_cycles`` applies each reset alone
       at every ``clk_cache`` offset across a COMMIT. After a cache reset ACTIVE_7 must equal
       the shadow, and after a fabric reset it must be the old or the new entry.
       ``copy_cycles`` replaces an invalid shadow entry by the class's reset value, sends a
       CLASS write and a STATUS read in every fabric cycle after a cache reset, and asserts
       a cache reset in every cache cycle of the table copy. ``copy_every_bit`` copies five
       tables after a cache reset, which set every bit of every entry once, two of them in
       entries that the copy must refuse. ``reset_first_edge`` asserts each reset between two
       edges while its outputs are active and requires every output of the Resets table to
       be low from the first edge.
     - DR-7, SR-2
     -
   * - ``+test=scan``
     - Lines are dirtied, then both resets are asserted, ``clk_test`` starts, and
       ``test_mode`` rises four test cycles later, so the slot ring is loaded. 200
       ``clk_test`` cycles of shift with random ``scan_in`` and random requests follow, then
       one capture cycle and 100 more of shift. The bench leaves test mode through both
       resets. Every earlier line must miss, and random traffic and a full read-back must
       pass.
     - test mode
     -
   * - ``+test=random +seed=4``, ``+test=random +seed=5``
     - Every port sends 1,400 requests to 120 lines of each of classes 0 to 3, with 2%
       reserved operations, 40% writes (40% of them partial), random ``rsp_ready``, AXI
       back-pressure and two remaps during the traffic. Every line is read back at the end.
     - all rules together
     -
   * - ``+test=every_set``
     - ``plru_order`` reads a pool of nine lines in each of the 256 sets, one read at a time
       per set, and every read must hit or miss as tree pseudo-LRU from the swept state
       predicts. The first 16 reads of each set follow a fixed order in which any node held
       at 0 or 1 turns a hit into a miss or back. ``quiet_hits`` has port 0 alone read a
       full set of each slice in eviction order, and no read may get RETRY.
       ``broken_neighbours`` marks way 0 of that set broken while every port reads one
       other way in beat order, once for each way, and way 1 while they read way 0. Every
       read must hit and the injected line must end with ERROR. ``tag_repair_patterns``
       repairs a single tag error on a dirty line with every address and class bit set and
       on one with them clear, in each slice, then evicts it, so memory must hold its data.
       ``broken_every_set`` breaks one way in each of the 256 sets, and each read must end
       with ERROR. ``overlap_after_walk`` widens class 7 over class 6's sets and moves class
       6 away, then fills entries 0 to 7 of each slice so that entry 7 holds a class 7
       reservation in the set where the walk ended, and its line must hit after its FILL.
     - DR-9, victim choice, every set
     -

Every run also prints ``FIGURE cycles``, one NOTE line for each case as it starts, and a
count of requests and statuses for each port.

``+test=waiting`` runs ``both_entries_held`` and ``resent_reads_ahead`` alone, for work on the
waiting requests. It is not one of the runs in ``design.json``, whose forward run has both.

Reset outputs, injections and progress
======================================

Sixteen cases check rules of the interface specification that no earlier case reached. Each
is added to an existing run, so the run count stays at twelve.

- ``reset_first_edge`` (reset run). Four fabric resets fall inside the first or the second
  cycle of the ERROR response to a read of 0xF00, and from the first ``clk_fabric`` edge
  ``ahb_hresp`` must be OKAY and ``ahb_hreadyout`` low. All four ports then send random
  traffic over 24 lines of their own class in two sets, so dirty victims are written back,
  with AWREADY high 50% and WREADY 60% of cycles. Eight cache resets are asserted between
  two edges in a cycle where port 0 offers a request with ``req0_ready`` high, and every
  second one also while AW or W is offered. The requesters keep their offered request,
  valid and fields, through the reset and hold ``rsp{p}_ready`` high. From the first edge
  of the reset ``req{p}_ready``, ``rsp{p}_valid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
  ``m_axi_bready`` must be low.
- ``tag_injection_on_fill`` (ecc run). Set X of class 5 holds one line B. With a tag
  injection armed, a READ of line M misses, 20 cycles later a READ of B must be OK, and
  after M's four FILL beats a READ of B must be answered RETRY. With one bit M must then
  hit, and with two bits B must hit and M must get ERROR. A third variant fills all eight
  ways first, and the READ of B before the FILL must be answered RETRY.
- ``inject_other_kind`` (ecc run). INJECT of one kind and then of the other goes to one
  slice, in all eight orders of first kind, first width and second width, and a full-strobe
  WRITE to a clean line L follows. A second pass writes a dirty line D of the slice first,
  so that a data injection and a tag injection have different targets. This pass is needed
  because a two-bit tag injection loses L, and with it any data error in L.
- ``periodic_writer`` (forward run). Port 0 writes bytes 0 to 3, or all 16 bytes, of beat
  2 of a line of class 3 in slice 1 in the cycle after each of its responses. Port 1 sends
  a WRITE of bytes 4 to 7 or a READ of the beat one cycle after port 0's first WRITE and
  sends it again after each RETRY. Port 1 must be answered within ``PROGRESS_BOUND``
  cycles of its first acceptance, and port 0 sends ``PROGRESS_BOUND / 13 + 10`` WRITEs, so
  that it is still writing when the bound has passed.
- ``conflict_behind_writer`` (forward run). Port 0 runs the same loop with full-strobe
  WRITEs of beat 2 of a line of class 3 in slice 1. Port 1 sends a READ of beat 3, which is
  another row of the same data macro, two cycles after port 0's first WRITE and again after
  each RETRY. Further variants send the READ one and three cycles behind, send a WRITE of
  bytes 4 to 11 of beat 3 two cycles behind, and have port 0 write a different clean line
  in each pass, so that every WRITE writes its tag row for the dirty bit, while port 1 reads
  a line of another set two cycles behind. The last sixteen variants repeat the first with
  each port behind the next one in each slice, since each port waits on its own. The request
  behind must be answered within ``CONFLICT_BOUND`` cycles of its first acceptance, and the
  writer's WRITEs must be taken exactly 13 cycles apart until then.
- ``forward_kept_error`` (forward run). In each slice a two-bit data injection lands on a
  full-strobe WRITE of beat 1. Port 0 then stores bytes 0 to 3, bytes 8 to 15 and bytes 0
  to 7 of the beat in turn, and port 1 reads the beat one cycle after each store. The first
  two stores keep word 0 uncorrectable, so they and the READs behind them must be answered
  ERROR. The READ behind the third store must be OK and return every byte stored so far,
  because the bytes of a store answered ERROR are merged too. DATA_UNCORRECTED must step
  once for each ERROR, and no other counter may step.
- ``forward_injected_error`` (forward run). In each slice a one-bit data injection lands on
  port 0's WRITE of beat 1, either full-strobe or of every byte but 4 to 7. Port 1's READ,
  or its WRITE of bytes 4 to 7, one cycle behind must be answered RETRY exactly once and
  then OK with the corrected data, and DATA_CORRECTED must step by 1. Behind port 0's next
  WRITE of the beat, with no injection armed, port 1's READ must be answered OK at its
  first try, within 13 cycles, and no counter may step.

The next five cases hold a victim behind writers: FILL beats, waiting requests, stores ahead
of maintenance slots, tag writes ahead of INSTALL beats and a periodic writer behind an
abandoned record. The victim is sent again in the cycle after the one that follows each
RETRY, a 14-cycle loop, and the aggressors keep going for the case's bound divided by 14,
plus 6 passes. Every aggressor request taken before the victim's last pass must be taken
first in its planned cycle and answered after its planned number of RETRYs (none, or one for
the stores of port 1 in ``second_refusal``). An aggressor whose last try stands two slots
ahead of a later pass of the victim may take one more RETRY, because that pass waits and may
take its ports, as in ``conflict_behind_writer``. Two slots ahead of the victim's first pass
it may not, so the case still shows that the aggressor refused the victim.

- ``pipelined_fills`` (forward run). Port 1 reads line A of class 3 in slice 1 at T + 14k.
  In each frame k port 0 misses on a new class 5 line of slice 1 at T + 14k + 3, sends FILL
  beats 0 to 2 of the line that missed in the frame before at T + 14k + 5 to 7 and its fourth
  beat at T + 14k + 12, two slots ahead of port 1's next pass.
- ``second_refusal`` (forward run). Port 0 writes beat 2 of line X at T + 14k - 1. Port 1
  stores bytes 4 to 11 of beat k mod 2 at T + 14k + 1, is refused for the data macro and is
  served when sent again 13 cycles later. Its READ of beat 3 at T + 14k + 2 is two slots
  behind that store, which waits itself, and is refused one cycle after the next store has
  taken the port's waiting entry.
- ``readout_behind_stores`` (fill run). Dirty line D takes way 0 of an untouched set of
  slice 2, and seven more lines fill the set in tree order, so that the next miss makes D
  the victim. Port 0 stores the way 0 lines of seven other untouched sets, one beat a cycle
  and each line from beat 3 down, and port 1 misses in D's set. The first cycle after the
  MISS in which port 0 is not ready marks a maintenance slot. The FILL beats are sent in the
  four slots behind a later one and again every 16 cycles, and must all be answered OK
  within ``READOUT_BOUND`` cycles of the first one. D must then be in memory.
- ``install_behind_writers`` (forward run). Class 4 moves to base 144 with log2 4, which
  moves line X of slice 3 from set 32 to set 36. Port 2 sends misses in set 40 and the
  four FILL beats of each back to back, and port 3 reads set 41 one beat at a time, so the
  buffer's slot always falls two slots behind the last, tag-writing slot of port 2. Port 0's
  READ of X must be answered within ``INSTALL_BOUND`` cycles of its first acceptance. From
  the commit port 2 must always have a request offered and be served at each first try
  until one of its requests gives up its ports to a waiting pass. The INSTALL beats are not
  visible at the pins, and the resends of port 2 can stand two slots ahead of the next
  waiting pass again, so from there only the count of port 2's RETRYs is held, to 40 (five
  waiting passes for each of the take, the three readouts and the four INSTALL beats).
- ``abandoned_refusal`` (forward run). Port 0 writes beat 2 of line X of class 3 in slice 1
  at T + 14k. Port 1's READ of beat 3 at T + 2 must be answered RETRY, which arms the port's
  record, and it is not sent again. Port 1 then reads beat 1 from T + 16, two slots behind
  each WRITE. That READ is refused without a record until the abandoned record is dropped,
  and it must be answered within ``ABANDONED_BOUND`` cycles of its first acceptance, but not
  at a pass taken before T + 130. It is the only case in which a victim waits for the
  release of an expired record in ``slc_slice_in``.

In the last two cases the requests that wait ahead of the victim belong to its own port.
Class 4 has its reset entry, and lines L0 to L7 of slice 2 are each the only line of one of
eight untouched sets, so all of them sit in way 0 and share its data and check macros. L1 and
L2 are made dirty by one full-strobe WRITE each. In loops of 14 cycles from T port 2 writes
bytes 4 to 11 of L1 at T + 14k + 4 and port 3 those of L2 at T + 14k + 8, each again in the
cycle after its response. Port 1 reads a new beat of one of L3 to L7 at T + 14k + 6, two
slots behind port 2, and sends it again 15 cycles after its RETRY, at T + 14(k + 2) + 5,
where no writer is two slots ahead. Two of these READs then hold entries of port 1 in every
loop. From loop 2 port 1 reads beat 1 of L0 at T + 14k + 10, two slots behind port 3, and
sends it again in the cycle after each RETRY. The READ of L0 must be answered OK at its
third pass, after ``HELD_RETRIES`` RETRY and within ``HELD_BOUND`` cycles of its first
acceptance, and every offset-6 READ within ``REREAD_BOUND`` passes. A case fails when its
conflict is not set up:

- a class 4 line of slice 2 other than L0 to L7 was sent earlier in the run,
- L1 or L2 is not dirty, or is written back during the case,
- a pass or WRITE misses its planned cycle before the READ of L0 ends,
- one of the three offset-6 READs ahead of L0's first pass is served at its first pass,
- L0 is served at its first pass.

The two cases differ only in how long port 1 keeps sending offset-6 READs.

- ``both_entries_held`` (forward run). Port 1 starts offset-6 READs in 24 loops, and the
  writers stop four loops after the last of them.
- ``resent_reads_ahead`` (forward run). This is the input of a field report, in which the
  READ of L0 was answered RETRY at every pass for 3,000 cycles on the RTL of commit 6738f9f.
  It runs after ``both_entries_held`` on the same lines, which are then read again as hits.
  Port 1 starts offset-6 READs in every loop, for 3,000 cycles (215 loops), and stops six
  loops after the READ of L0 is answered when that comes first. The beats of L3 to L7 come
  round every 20 loops, and an offset-6 READ is sent at most ten times, so no beat has two
  READs outstanding.

Both cases were run in the forward run and in ``+test=waiting``, on the RTL of the working
tree at commit bff6755 and on a copy of it with ``slc_slice_in`` of commit 6738f9f. The
figures are the same in both runs.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - READ of L0
     - Offset-6 READs
   * - ``both_entries_held``
     - bff6755
     - OK after 2 RETRY, 40 cycles
     - 24, each RETRY then OK
   * - ``both_entries_held``
     - ``slc_slice_in`` of 6738f9f
     - OK after 23 RETRY, 334 cycles (fails)
     - 24, each RETRY then OK
   * - ``resent_reads_ahead``
     - bff6755
     - OK after 2 RETRY, 40 cycles
     - 12, each RETRY then OK
   * - ``resent_reads_ahead``
     - ``slc_slice_in`` of 6738f9f
     - OK after 214 RETRY, 3,008 cycles (fails)
     - 215, each RETRY then OK

On the older RTL the READ of L0 is answered only once port 1 stops its offset-6 READs.
We also ran both cases on a copy of the RTL of commit 803721b in which every held entry
counts as the record of its source (``head`` equal to ``held`` in ``slc_slice_in``). The
READ of L0 is then answered OK after 1 RETRY, 26 cycles after its first acceptance, and
both cases fail ``HELD_RETRIES`` while staying within ``HELD_BOUND``. With the bound alone
``+test=waiting`` passes under that copy. The forward run also fails earlier under it, in
``second_refusal`` and ``abandoned_refusal``.

``pool_pressure`` (forward run) fills the shared pool of slice 2, so that the source, line
and beat of every entry are compared when a request comes back. It uses L0 to L7 under the
same preconditions. In blocks of four cycles ports 1 and 3 write bytes 4 to 11 of a beat of
L1 and of L2, and the two READs that follow are refused for the data macro. A READ of port 0
or 2 refused there is never sent again, which the interface specification allows, so its
entry stays held until it expires 128 cycles later.

- A round is a number of such READs and then a victim, a READ of port 1 or 3 that is sent
  again in the cycle after each RETRY. Its port holds no other entry, so the victim takes the
  lowest free entry as the port's record.
- Port 0 or 2 writes bytes 0 to 3 and 12 to 15 of a beat of L1 or L2 two slots ahead of the
  victim's second pass and never sends that WRITE again. It must give way, be answered RETRY
  and take an entry, and the victim must be answered OK at its second pass, within
  ``POOL_BOUND`` cycles.
- The victims alternate between ports 1 and 3. A victim takes the entry that the one before
  it freed, or the entry three above it when one READ is refused first. Each sequence of
  rounds is followed by 128 cycles in which every entry expires.

.. list-table::
   :header-rows: 1

   * - First victim
     - READs ahead of it
     - Rounds
     - Entries of the victims
   * - port 1
     - 0
     - 6
     - 0, 3, 6
   * - port 3
     - 1
     - 6
     - 1, 4, 7
   * - port 1
     - 2
     - 6
     - 2, 5, 8
   * - port 3
     - 7
     - 6
     - 7, 10, 13
   * - port 1
     - 8
     - 4
     - 8, 11
   * - port 3
     - 9
     - 4
     - 9, 12
   * - port 1
     - 14
     - 1
     - 14
   * - port 3
     - 15
     - 1
     - 15
   * - port 1
     - 17
     - 1
     - 16
   * - port 3
     - 16, and 4 behind it
     - 1
     - 0

With 16 entries held the pool drops its lowest old entry. In the last sequence the sixteenth
READ makes the pool drop entry 0, and the victim takes it. The victim's refusal and the four
READs behind it keep 16 entries held, and the pool drops an entry five times while the
victim waits, the last time when the victim's entry is 8 cycles old. Sent again at once, the victim is back before its
entry may be dropped, so it must still be answered at its second pass. The case fails when
its setup is not met:

- a WRITE of port 1 or 3 is not taken in its planned cycle or not answered OK,
- a READ of port 0 or 2 is not taken in its planned cycle or not answered RETRY,
- the WRITE ahead of a victim's second pass is not taken in its planned cycle or not
  answered RETRY,
- a victim is not taken in its planned cycle, or not again 13 cycles later after one RETRY.

The entry that a victim takes is not visible at the pins. We traced the pool of
``slc_slice_in`` in a copy of the RTL, and the victims took the entries in the table, so
ports 1 and 3 each held every entry from 0 to 13 and one of them each entry from 14 to 16.
The figures below come from the forward run (``+test=forward``) on the RTL of
commit 34ddbb9 and on copies of it that change one term of ``slc_slice_in``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Forward run
   * - 34ddbb9
     - passes. All 36 victims are answered OK after one RETRY, 25 cycles after their first
       acceptance. The run takes 26,092 cycles, 2,575 more than without the case.
   * - bit 0 of the source of entry e held at 0, e from 3 to 16
     - fails in ``pool_pressure`` at the first victim in entry e
   * - bit 0 of the source of entry 0, 1 or 2 held at 0
     - fails earlier, in ``abandoned_refusal``, ``conflict_behind_writer`` or
       ``both_entries_held``
   * - entries dropped from an age of 0 or 8 cycles in place of 11
     - fails, the victim in entry 0 is dropped
   * - entries dropped from an age of 9 cycles
     - passes

``store_ahead_of_readout`` (fill run) turns the order around. The request that waits is
older than the maintenance operation behind it, so it must keep its ports.

- Port 0 streams READ hits to slice 0 while a dirty victim of set 32 (class 4) is read out.
  The first cycle in which port 0 is offered a request and not taken, between two that are
  taken, gives the slot phase of slice 0. A request taken in cycle c enters the slice input
  register at edge c + 3, so one taken five cycles before that hole, modulo 8, stands two
  slots ahead of a maintenance slot.
- Set 40 of class 5 holds dirty line D in way 0 and seven clean lines in tree order, and
  way 0 of sets 41 to 47 holds dirty lines. Port 0 writes way 0 of set 42 at T - 2 and sends
  X, a store of bytes 4 to 11 of way 0 of set 41, at T, five cycles before a hole. X is
  refused for the data macro, which arms port 0's record, and is sent again every 16 cycles.
  Port 1 misses in set 40 at T - 1, which makes D the victim.
- Port 0 writes way 0 of sets 43 to 47 at T + 8 + 16k, two slots ahead of the other
  maintenance slots. Each readout beat is refused there, after X, and waits in the slot
  behind X's next pass.

Only port 0 and the maintenance operation hold records in slice 0, so X must be answered
within ``STORE_BOUND`` cycles of its first acceptance, and must have been refused at its
first pass. The store at T - 2 must be answered at its first try, the other stores must be
taken first in their planned cycles (each may give way to a waiting readout beat), and the
miss must get MISS at its first try, so that port 1 holds no record. After the FILL beats D
must be in memory and the missed line must hit.

The READ of L or D in ``inject_other_kind`` must be answered as below, and no other counter
may step.

.. list-table::
   :header-rows: 1

   * - Second INJECT
     - READ of L
     - READ of D (second pass)
     - Counter step
   * - tag, one bit
     - RETRY, then OK
     - OK
     - TAG_CORRECTED +1
   * - tag, two bits
     - RETRY, then ERROR
     - OK
     - TAG_BROKEN +1, BROKEN_REQUESTS any
   * - data, one bit
     - OK
     - OK
     - DATA_CORRECTED +1
   * - data, two bits
     - ERROR in the first pass, OK in the second
     - ERROR
     - DATA_UNCORRECTED +1

``PROGRESS_BOUND`` is 25 cycles, the bound that the protocol properties of the
specification give for a READ or partial WRITE right behind a write of its data row (two
tries of 12 cycles and the cycle to resend). ``CONFLICT_BOUND`` is 38 cycles, the bound
that they give for a request refused for a macro port that an earlier slot holds (three
tries), which ``conflict_behind_writer`` holds port 1 to. Each try of a retried request takes
13 cycles, from its acceptance to the acceptance of the resend.

The bounds of the cases that hold a victim behind writers come from the waiting requests of
the Protocol properties. A record loses at most one pass to each older record, so with n
records in use it is served within n + 1 passes. A request with j entries of its port ahead,
all sent again at once, is served within 6j + 7 passes, and any request sent again at once
is answered within 15,000 cycles of its first refusal, whatever the other requests of its
port do. The READ of L0 in ``both_entries_held`` and ``resent_reads_ahead`` can therefore no
longer be held back without bound. Its entries ahead are offset-6 READs that are not sent
again at once, so only the 15,000 cycles apply to it in general, and the cases hold it to
the tighter ``HELD_BOUND`` that the rules give for their own input. A pass of the victims
here takes 14 cycles where the specification counts 13. A bound of n passes is therefore
14 (n - 1) + 12 cycles, and three passes give 40 cycles where the specification states 38.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Bound
     - Cycles
     - Derivation
   * - ``FILLS_BOUND``
     - 40
     - Only ports 0 and 1 send to the slice, so at most one record is older than the READ's.
       Three passes.
   * - ``SECOND_BOUND``
     - 180
     - The READ is refused while a store of its own port holds the record, so it takes the
       port's next entry, and the specification answers it within 13 passes of the pass
       that took that entry.
   * - ``ABANDONED_BOUND``
     - 168
     - The abandoned record is dropped 128 cycles after it is armed, and the READ then needs
       the 40 of ``FILLS_BOUND``.
   * - ``HELD_BOUND``
     - 41
     - Three passes of 14 cycles, with 13 cycles for the last answer. The first pass of L0
       (T + 38) is refused two slots behind port 3 and takes an entry behind the offset-6
       READs of loops 1 and 2, because that of loop 0 was served at T + 33. Those two are sent
       again at T + 47 and T + 61 and are served there (``REREAD_BOUND``). At the second pass
       of L0 (T + 52) the READ of loop 2 still waits ahead of it. L0 then holds no record and
       does not outrank the WRITE of port 3 two slots ahead, which keeps its ports, and L0 is
       refused again. This gives ``HELD_RETRIES`` (2). From T + 61 L0 is the record of port 1,
       and at its third pass it outranks the WRITE of port 3 two slots ahead. That WRITE holds
       no record, because port 3 gives up its ports only to a record two slots behind it, and
       before T + 61 no pass at offset 10 was a record. No other record is older either. Port
       2 is two slots ahead only of first passes, which are no records, and port 0, the buffer
       and the maintenance operation have nothing to do.
   * - ``POOL_BOUND``
     - 25
     - The victim takes its port's record at its first refusal. Sent again at once it is back
       within 10 cycles, long before the 128 cycles and before its entry is old enough to be
       dropped, so the record arrives at its second pass. The slot two ahead there is a
       WRITE of port 0 or 2 that holds no record, because every entry of that port holds a
       READ or WRITE of another beat that is never sent again. The WRITE therefore gives up
       its writes, the slot one ahead is empty, and no rule of the pipeline refuses the
       victim. Two passes of 13 cycles, with the 12-cycle answer. The records of ports 0 and
       2 are older but never come back, so they take no pass. Counting one pass for each
       older record would allow four passes (51 cycles).
   * - ``REREAD_BOUND``
     - 2 passes
     - An offset-6 READ is refused at its first pass and sent again at offset 5. There no
       slot two ahead writes a row, and the slot one ahead is the WRITE of port 2 to another
       set, so no rule of the pipeline refuses the READ, whatever its rank.
   * - ``READOUT_BOUND``
     - 159
     - Ports 0 and 1 and the maintenance operation are the sources of the slice, so each of
       the four readout beats is served within four maintenance slots, 8 cycles apart (128).
       The FILL beat right behind the last readout slot may still be refused, so one more
       FILL pass of 16 cycles, 3 cycles for the fourth beat and its 12-cycle answer follow.
   * - ``INSTALL_BOUND``
     - 539
     - Ports 0, 2 and 3, the buffer and the maintenance operation are the sources of the
       slice, so each operation is served within six passes. The walker drains for 4
       cycles, the take and three readouts need 6 maintenance slots each (192), the last
       beat reaches the chain 6 cycles later, and the four INSTALL beats need 6 passes of 13
       cycles each (312). The READ of X then needs one more pass and its answer (25).
   * - ``STORE_BOUND``
     - 44
     - Only port 0 and the maintenance operation hold records in the slice, so at most one
       record is older than X's. Three passes, with two resends 16 cycles apart and the
       12-cycle answer.

The specification states no figure for a readout or an install.

In ``forward_kept_error`` the store of bytes 0 to 7 rewrites the uncorrectable word but
leaves word 1 unstrobed, and the interface specification answers ERROR for a double-bit
error in either word of such a store. The case therefore accepts OK or ERROR for that store
and counts the answer in the step of DATA_UNCORRECTED.


Limits
======

- ``READOUT_BOUND`` assumes that the FILL beats, which are never refused for a data or check
  port and stand in the slots behind a maintenance slot, are served at the first pass
  after the readout ends. ``INSTALL_BOUND`` takes the INSTALL beat's loop as 13 cycles, like
  a port's, and adds nothing for the chain or the buffer's staging, whose cycles the
  documents do not give.
- ``readout_behind_stores``, ``install_behind_writers`` and ``store_ahead_of_readout`` place
  their writers from what the pins show. The first and the third rely on the tree order of
  the slice microarchitecture to put D and the stream lines in way 0. In the second the
  first three INSTALL beats are let in only where the switch order leaves a slot without a
  tag write ahead of them, which the pins do not show, and the case judges the install only
  through the READ of X.
- ``store_ahead_of_readout`` cannot see when a readout beat is refused. It relies on the
  miss reaching the slice too late for the slot behind X's first pass, so that no beat is
  refused before X. Should a beat be refused earlier, it is older than X, X may lose one pass
  to it, and the bound still holds.
- ``pool_pressure`` places its victims in pool entries by counting refusals, so the entries
  in its table rest on a trace of the RTL. Its plan needs every answer to take 12 cycles.
  With a 13-cycle answer a victim's second pass no longer stands two slots behind the
  WRITE planned for it, and the case fails its setup check.
- The READs that hold entries in ``pool_pressure`` never come back, so a wrong line or beat
  in an entry of port 0 or 2 is not seen. Only L0 and L3 to L7 and their four beats are
  compared, so a line bit that is equal in all six lines is checked for one value only.
  The last drop while its victim waits falls at an entry age of 8 cycles, so dropping from
  9 or 10 cycles in place of 11 passes.
- The SRAM write gating in shift is not visible at the pins. Test mode may only be entered
  and left with both resets asserted, and the cache reset sweeps every tag, so the scan run
  checks only that the ports recover. The gating is left to the wrappers' own tests.
- The one-port pair in ``write_then_read`` sends a READ before its WRITE has a response,
  which the interface specification (Requester obligations) does not allow. We judge it by
  the port's own order, so a WRITE answered OK must be seen by the READ behind it.
- For an AHB transfer in the first cycle after ``rst_fabric_n`` rises, the bench accepts
  OKAY with the transfer's effect or ERROR with none. A lost write, or a read answered OKAY
  with wrong data, fails.
- After CLEAR_BROKEN the bench expects a miss in the repaired set to be served rather than
  answered ERROR.
- ``two_way_dirty_evict`` relies on the pseudo-LRU choosing both dirty ways within 30
  misses to their set.
- ``tag_injection_on_fill`` relies on the rule of the interface specification that the
  way used last is never the victim while another way is eligible.
- Only ``reset_first_edge`` judges the reset outputs from the first edge, and only there do
  the requesters keep their request through a cache reset. Elsewhere a requester replaces
  its offered request by the READ that it holds through the reset, which changes a beat
  that the port has not taken.
- With 8 pending entries and 8 buffer credits a slice runs out of entries before credits,
  because every line in the buffer holds its entry until the B response. We therefore check
  the FILL RETRY of ``fill_before_readout`` against the readout itself, with the memory port
  stalled, and no run holds a readout on a missing credit.
- Counters are checked against ranges, because a repeated lookup may count an error again.

Status
======

Every run passes against a behavioural model of ``slc_top`` that we keep outside the
repository, and 25 faults planted one at a time in that model were each caught by at least
one run.

On the RTL, all twelve runs pass under ``signoff run signoff/slc_top.toml --only
design,bench`` and the same through ``signoff/slc_slice.toml``, where the bench tests the
four slices where they stand (16 of 16 items, about 90 s). An earlier snapshot of the RTL
failed the axi, fill, random and reset runs. They found a stale check row read one slot
behind a line's fourth FILL beat, a FILL beat retried for ever beside a resent WRITE, and an
AHB transfer taken while the fabric reset was being released, all since fixed. The figures
below come from the passing run on commit 13a3d59.

Mutants
-------

The mutants check first failed before any mutant was judged. With no mutant on, the
workload run failed on the RTL as Yosys reads it, because Yosys emits the variable
part-select write of the store merge in ``slc_slice_out`` as a select at a negative offset,
which Verilator reads as offset zero. Beats 1 to 3 of every merged check row were lost. The
merge now writes each lane through a constant select, and every run passes unmutated on both
levels.

On commit dee58e0 the bench caught 22 of 30 mutants on each level. We then worked out, for
each survivor, what it changes at the pins, and added the cases below. Each was seen to fail
on its mutant in a bench built from the mutated netlist of the check.

- STATUS must read exactly 0x10 once the ports open after a reset, and after every migration
  its class field must name the class that moved (``migrating_class`` bit stuck at 1).
- ``copy_every_bit`` (reset run) sets every bit of every entry once before a copy (a bit of
  the handshake's cache data stuck at 0).
- The ``every_set`` run, the twelfth, holds the victim choice to tree pseudo-LRU in all 256
  sets (a node bit stuck at 0, a set compare of the node write stuck at 1), reads a full set
  in eviction order with no RETRY allowed (``s3_alloc_out`` stuck at 1), reads each other
  way in the slot behind a scrub that marks a way broken (``s2_mark_ways`` bit 7 inverted),
  injects double tag errors in every slice and in every set (``syndrome_nonzero`` of the
  scrub decoder stuck at 0, two broken-mark set compares stuck at 0), repairs single tag
  errors on entries with every bit at 1 and at 0 (a corrected bit stuck at 0), and keeps a
  reservation in entry 7 in the set where a walk ended (the class term of a cancel
  inverted).

A second round answered ``s2_fill & s2_entry_update`` stuck at 1 (``slc_lookup``), the
slice survivor that left it one short. The term keeps a READ or WRITE right behind a fourth
FILL beat that failed early from taking that beat's reservation as completed. Under the
mutant such a READ is not retried early. It picks a victim and counts as an allocation for
the slot behind it, and is only refused at the commit. A miss in that slot then finds one
pending entry too few and is answered RETRY, where the interface specification requires
MISS, because the READ ahead of it is retried and reserves nothing.

- ``refused_fourth_beat`` (fill run, first case) reserves seven of the eight pending entries
  of one slice, one of them with three of its four FILL beats in. Port 0 then sends, in
  consecutive cycles, a full-strobe WRITE to a clean line of the slice, nothing, the fourth
  FILL beat, a READ of the same line and a READ that misses in a third set. The tag row
  write of the WRITE two slots ahead refuses the fourth beat, the READ behind it is retried,
  and the miss must be answered MISS at its first try. This is repeated in each slice. The
  case also fails when the port does not take the requests in that slot pattern, or when
  the fourth beat is not refused, because the race is then not reached. Both of those
  checks were seen to fail with the fourth beat sent one cycle later, and the MISS check
  failed on the mutant in a bench built from the mutated netlist of the check.

The refusal of the fourth beat follows the Memories section of the Olivenite-SLC
specification, where a lookup of another set two slots behind a tag row write is answered
RETRY. The RETRY section of the interface specification said that FILL beats are never
answered RETRY for a port conflict, and now excludes the fourth beat's tag row from that.

A third round took the survivors of the check on commit 38ba29a. Two of them at the top and
one at the slice were reachable from the pins, and the cases below were changed or added for
them. Each case was seen to fail on its mutant in a bench built from the mutated netlist of
that check, and to pass on the same netlist with no mutant on and on the RTL.

- ``broken_neighbours`` (every_set run) caught ``s2_mark_ways`` bit 7 inverted in the first
  round only where the read of way 7 happened to land in the slot behind the scrub. On
  38ba29a the mutant sat in ``u_slice3``, where the other three ports read random beats, so
  a port often waited on a beat it still had outstanding, and three of the eight scrub
  writes of that slice, way 7's round among them, had no request behind them. Every port
  now reads the other way in beat order with two requests queued, so a read of that way
  follows every scrub write in every slice. Under the mutant it sees way 7 broken and is
  answered ERROR.
- ``walk_behind_held_entries`` (remap run, new) fills set 48 of slice 0 with eight dirty
  lines of class 6, one miss at a time, and puts two clean lines of the class in set 52.
  Six deferred misses of class 7 then hold pending entries 0 to 5 of slice 0. Class 6
  shrinks from 32 to 16 sets, so the lines of set 52 move to set 48 and are taken into
  entries 6 and 7. Set 48 has no invalid way, so each install must be answered MISS and the
  clean line dropped. After the walk the eight dirty lines must hit, the moved lines are
  read again, and the six misses are filled and must hit. The case answers two mutants of
  entry 6. With ``~alloc_take`` stuck at 1 for ``res`` (``slc_pending`` in ``u_slice0``, at
  the top), the take leaves a reservation behind, which keeps the way held after the
  readout. With the hold merge of entry 6 stuck at 1 (at the slice), the first install
  beat sees the way held. Either way the line is installed in set 48 in the way that it
  left in set 52, over a dirty line, and the read of that line is answered MISS while
  memory is stale. The bench cannot see which pending entry a take uses, so a change of
  the allocation order would leave this case passing without reaching entry 6.

A fourth round took the one new survivor of the check on commit 12a45b9, which added the
waiting records. In it ``i_first`` of records 0 and 5 of ``u_slice0`` is inverted where
``armed_before[5][0]`` is formed (``slc_slice_in``), so port 0's record and the maintenance
record both read as armed first, or both as armed second. The term is read only when a
waiting maintenance operation comes in behind a slot of port 0 that holds the port's record.
Two slots behind, it decides whether that slot gives up its ports, and one slot behind,
whether it drops a tag claim of the same set. Where a readout beat stands two slots behind a
waiting store of port 0, the mutant changes what the pins see in two ways:

- When port 0's record is the older, the store gives way to a beat that was refused after
  it. The store takes one RETRY more for each such beat, which breaks the rule that a
  record loses at most one pass to each record armed before its own.
- When the maintenance record is the older, the store keeps its ports and the beat is
  refused again. The readout ends a slot later, and a FILL of the reservation behind it can
  take one RETRY more.

``store_ahead_of_readout`` answers the first. On the RTL of 12a45b9, X is answered 28
cycles after its first acceptance, after 1 RETRY. We built the bench from a copy of the RTL
with the mutant in ``u_slice0`` alone, and there X gives way to each of the four readout
beats, so the fill run fails::

   BENCH FAIL: store_ahead_of_readout: port 0's waiting store two slots ahead of readout beats
   refused after it: the request behind answered 92 cycles after its first acceptance, after
   5 RETRY, bound 44 (cycle 14597)

The second shows at the pins only as a readout that ends one maintenance slot later for each
such meeting, and no case checks it.

The top's check on the working tree with this case, which took 826 s, now counts the mutant
(row 0 of ``mutants/mutants.csv``) as caught by the fill run, with the same failure as above.
Its survivors are #14, #28 and #95, which are #14, #28 and #96 of the list of survivors at the
top below, for the same reasons.

The figures come from ``signoff run CONFIG -j 2 --only lock,design,bench,mutants`` with the
twelve runs. Those of commit 38ba29a come from the check with ``-j 4`` and coverage added,
and those of the working tree on top of it from ``-j 3`` with coverage added:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - ``slc_top``, commit dee58e0
     - 22 of 30, miss
     - 16 of 20
   * - ``slc_top``, working tree on top of 7cdf3b9
     - 27 of 30
     - 18 of 20 (one proved equivalent and replaced)
   * - ``slc_top``, working tree on top of 5a779be
     - 27 of 30
     - 18 of 20 (one proved equivalent and replaced)
   * - ``slc_top``, commit 38ba29a
     - 27 of 30
     - 18 of 20 (one proved equivalent and replaced)
   * - ``slc_top``, working tree on top of 38ba29a
     - 28 of 30
     - 19 of 20 (one proved equivalent and replaced)
   * - ``slc_slice``, commit dee58e0
     - 22 of 30, miss
     - 16 of 20
   * - ``slc_slice``, working tree on top of 7cdf3b9
     - 25 of 30, miss (one proved equivalent and replaced)
     - 17 of 20 (one set aside and redrawn)
   * - ``slc_slice``, working tree on top of 5a779be
     - 26 of 30 (one proved equivalent and replaced)
     - 17 of 20 (one set aside and redrawn)
   * - ``slc_slice``, commit 38ba29a
     - 26 of 30 (one proved equivalent and replaced)
     - 17 of 20 (one set aside and redrawn)
   * - ``slc_slice``, working tree on top of 38ba29a
     - 26 of 30 (one proved equivalent and replaced)
     - 18 of 20 (one set aside and redrawn)
   * - ``slc_top``, commit c3724bd (clean clone, ``-j 8``)
     - 28 of 30
     - 19 of 20 (one proved equivalent and replaced)
   * - ``slc_slice``, commit c3724bd (clean clone, ``-j 8``)
     - 26 of 30 (one proved equivalent and replaced, one hung and counted caught)
     - 18 of 20
   * - ``slc_top``, working tree on top of 12a45b9 (``-j 4``)
     - 28 of 30
     - 19 of 20 (one proved equivalent and replaced)

The twelve runs take 182,086 cycles, of which the reset run takes 37,984 and the fill run
13,064. Their RTL simulation took 29 s in the slice's check and 41 s in the top's, which ran
the same cycles while the machine carried other load. The top's check notes the 41 s as over
the 40 s that keeps gatesim and mutants quick.

With the third round's cases the runs take 184,515 cycles. The remap run grew from 8,371 to
9,506 cycles and the every_set run fell from 36,177 to 35,801. Their RTL simulation took
27.3 s in the top's check and 32.2 s in the slice's, against 27.3 s and 31.3 s for the runs
of 38ba29a in its own checks.

With ``store_ahead_of_readout`` on 12a45b9 the runs take 214,293 cycles, of which the fill run
takes 15,295, and the case starts at cycle 13,608 of that run. Their RTL simulation took
30.0 s in the top's check and 28.4 s in the slice's, both with ``-j 4``.

The victim order that ``plru_order`` requires is stricter than the interface specification,
where any eligible way may be the victim. It follows the tree of the slice
microarchitecture, and a change to another legal victim rule must change this case too.

The survivors below are those of the check on commit c3724bd, whose RTL draws its mutants
anew. The number is the row of ``mutants/mutants.csv``. Each of them was a survivor of
the check on 38ba29a too, under the number in parentheses where it changed, and the
reasons are unchanged.

Survivors at the top:

- #14, ``single_error`` stuck at 0 in the double-error term of word 1's decoder
  (``slc_ecc_dec`` in ``u_slice3.u_out``). INJECT flips bits 0 and 1 of word 0 only, and
  nothing else at the pins puts an error into a stored word. A line that moves keeps its
  stored check bits, which match its corrected data, so word 1's syndrome is always zero and
  the term cannot change an output.
- #28, the test-mode reset select of the data array (``slc_slice`` in ``u_slice3``). It acts
  only while ``test_mode`` is high, where the functional outputs are not defined.
  ``test_mode`` changes only with both resets asserted or every clock stopped. In the first
  case the retimed reset is already asserted when the select changes and resets the array
  through the normal path. In the second every flop holds what the last shift or capture
  left in it, which the specifications do not define, so no output after it can be judged.
- #96 (#95), control: slot 13's ``staged`` condition stuck at 1 for its ``dirty`` flag
  (``slc_wbuf``). In a free slot the flag then follows the kind of every staged beat. The
  flag is read only when an install of the slot is queued, which happens in its install
  state, and the slot's own first beat loads it in both designs, so no output changes. The
  proof did not end in its time.

Survivors at the slice:

- #1 (#0), ``'refused_now | install_none'`` stuck at 0 (``slc_lookup``). It changes an INSTALL
  beat only when the beat right behind a refused beat of the same line finds a way that was
  not free one cycle before. Only the end of a readout for a reservation that the walker
  cancelled, or a CLEAR_BROKEN, frees a way of the new set in that cycle, and no case times
  either one there. Even then the later beats write into a way whose tag is never written,
  the buffer treats the line as refused after the first MISS, and the done pulse frees the
  entry. What is left is a way held for a few cycles longer, which moves only victim timing
  that the specification leaves free.
- #2 (#1), a reservation merge stuck at 0 (``slc_pending``). In the mutated netlist it cuts the
  chain after entry 3 only where entry 4 is selected too, that is when one FILL matches two
  entries. The id rule of the requester makes every match unique, so no legal input
  reaches it.
- #16, a constant bit of word 1's check-bit compare inverted (``slc_ecc_dec``). The compare
  now looks for a nonzero syndrome that word 1 never shows, for the reason given for #14.
- #30 (#29), ``in_valid & init_done`` stuck at 1 in the reserved-operation decode
  (``slc_slice_in``), and #97, control, ``init_done`` stuck at 1 in the WRITE decode. Both
  act only on a request that reaches a slice during its tag sweep. The ports' ready follows
  the slices' ``init_done`` through registers, and the slice leaves reset a few cycles
  after the hub, so no request reaches a slice while the sweep runs. In a cycle without a
  request, #29 only changes the status of a slot with no response, which never reaches
  ``srsp_status`` because that register is loaded only for a response.
- #109 (#108), control: the reset value of ``buffer_valid`` inverted (``slc_data_array``). After a
  cache reset the check-row buffer then claims the row of the last store before the reset.
  A fill of that row finds the entry and is written there, and reads of the row are served
  from it, so the stale row is never read. The stale row reaches the macro only at the
  first store to another row, and only while its own row has not been filled since, and
  the fill of any line writes its whole row again before a read. What is left is one extra
  check macro write at that store, which can refuse a READ of another row for a port
  conflict, a RETRY that the specification allows. The case proposed earlier (a store
  before a cache reset and a refill of its row before the first store) was tried in a
  scratch copy of the bench and passed under the mutant, so it was not added.

The pool of waiting entries replaced the two entries of each source, so the check draws
its slice mutants anew. The check on commit b85ab10 (``signoff run signoff/slc_slice.toml
--only lock,design,bench,coverage,mutants``) caught 26 of 30 and 17 of 20 in control
logic, and the check in the clean-clone CI dry run on commit 803721b, whose queue order
writes its diagonal as a register, caught 26 of 30 and 16 of 20. Its survivors in all
modules are #0, #1, #16 and #30, which are #1, #2, #16 and #30 above with the same
reasons. Its control survivors are:

- #90, ``s2_source == MAINT_RECORD`` inverted in ``maint_refused``. Under it a refused slot of
  a port or the buffer also arms the maintenance record, and a refused maintenance slot
  does not. We have not yet worked out what this changes at the pins.
- #98, ``init_done`` stuck at 1 in the WRITE decode, which is #97 above.
- #100, ``s2_install`` stuck at 0 in ``refused_valid``. An INSTALL beat refused for a port
  then takes no entry and holds no record. The install cases bound the walk and its four
  beats together, and the bound of ``INSTALL_BOUND`` still holds under it. Not argued
  further.
- #102 (803721b only), the queue order bit loaded as 0 when an entry is taken. Every held
  entry is then the record of its source, so a request behind other entries of its port
  outranks a writer two slots ahead. The cases then bounded such a request from above
  only, so none saw it served early. ``both_entries_held`` and ``resent_reads_ahead`` now
  also require the READ of L0 to be refused at its second pass (``HELD_RETRIES``), which a
  scratch copy with every held entry as a record fails. The check's own #102 still
  survives with that case (``make bench`` on commit 678f76e). Its report does not say which
  pair of entries it changes, so it may lose the order of one pair alone, which these
  cases do not reach. No case catches it yet.

The check of the top on commit 34ddbb9, before ``pool_pressure`` was added, caught 28 of 30
and 18 of 20 in control logic. Its survivors are #14, #28 and #95 (#14, #28 and #96 above)
and, in control logic, #101: the clock gate enable of entry 15 inverted in ``u_slice0``.
``pool_pressure`` fills the pool of slice 2 alone, so no case holds 16 entries of slice 0.

The routed slice's netlist is simulated in the top's bench by the sign-off command's gatesim
check, which passed all 24 runs on runs 20 and 23 and in run 28's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL, commit 13a3d59
     - Goal
   * - ``hit_latency_cycles``
     - 12
     - 13 at most
   * - ``lines_per_kcycle``
     - 1000
     - 1000 at least
   * - ``random_lines_per_kcycle``
     - 659
     - none
   * - ``write_lines_per_kcycle``
     - 1000
     - 1000 at least (specification)

Coverage
========

We measure line and branch coverage of all runs together with

.. code-block:: sh

   signoff run signoff/slc_top.toml -j 2 --only lock,design,bench,coverage --out build/cov/top
   signoff run signoff/slc_slice.toml -j 2 --only lock,design,bench,coverage --out build/cov/slice

The slice is measured inside the top's bench, where its four instances count as one. Both
levels must reach 90% of lines and of branches. ``coverage/uncovered.txt`` in each output
lists what no run reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench and RTL
     - Lines
     - Branches
   * - ``slc_top``
     - 11 runs as committed, RTL of 97db918
     - 1,503 of 1,541 (97.5%)
     - 484 of 503 (96.2%)
   * - ``slc_top``
     - with the cases below, RTL of 0670df5
     - 1,539 of 1,539 (100%)
     - 503 of 503 (100%)
   * - ``slc_top``
     - with the mutants' third round, RTL of 38ba29a
     - 1,639 of 1,639 (100%)
     - 537 of 537 (100%)
   * - ``slc_top``
     - with ``abandoned_refusal``, RTL of c136543, ``second_refusal`` left out since it fails
     - 1,707 of 1,707 (100%)
     - 565 of 565 (100%)
   * - ``slc_top``
     - with ``store_ahead_of_readout``, RTL of 12a45b9
     - 1,732 of 1,732 (100%)
     - 568 of 568 (100%)
   * - ``slc_slice``
     - 11 runs as committed, RTL of 97db918
     - 819 of 823 (99.5%)
     - 259 of 261 (99.2%)
   * - ``slc_slice``
     - with the cases below, RTL of 0670df5
     - 823 of 823 (100%)
     - 262 of 262 (100%)
   * - ``slc_slice``
     - with the mutants' third round, RTL of 38ba29a
     - 823 of 823 (100%)
     - 262 of 262 (100%)

The RTL simulation time of all runs rose from 23.0 s to 26.6 s, against 40 s.

Before, the code left over was in the register access rules, the copy after a cache reset,
the table handshake under a cache reset, the test clock ring and two rare timings. The cases
below were added for it. Those of the register bus, the copy and the two timings are in
``tb/slc_tb_register_tests.svh``, and each is called at the end of an existing run, so the
run count stays at 11.

- ``register_illegal_access``, ``register_write_only_read``, ``register_idle_transfer`` and
  ``register_read_in_write_data_phase`` (remap run) check ERROR for sub-word, unmapped,
  misaligned and read-only writes with no effect, zero from write-only registers, IDLE
  transfers with ``ahb_hsel`` high, and a CLASS read in the data phase of its own write.
  The AHB-Lite manager now takes ``ahb_hsize`` and an IDLE flag from each command.
- ``copy_invalid_entry``, ``copy_access_cycles`` and ``copy_reset_cycles`` (reset run) copy
  an invalid shadow entry, which must become the reset value, send a CLASS write and a
  STATUS read at every fabric cycle from the release of a cache reset, and assert a new
  cache reset at every cache cycle of the copy with STATUS reads queued. A CLASS write that
  waited must leave the copy with the old entry.
- ``reset_handshake_cycles`` now starts its sweep in the COMMIT's address phase, two fabric
  cycles earlier than before, so a cache reset also lands while the handshake is idle or
  launching.
- The scan run starts ``clk_test`` four cycles before ``test_mode`` rises, so the slot ring
  loads its pattern. Before, no slot clock ran in that run.
- ``migration_writebacks`` (axi run) moves 128 dirty lines of class 5 while ports 0 and 1
  evict dirty lines and the memory port stalls. A buffer line then finishes its install in
  the cycle in which another line of the slice gets its B response, which happens twice in
  that run, so a change of timing can lose it.
- ``tag_injection_refused`` (ecc run) puts the injected dirty-bit update on a store that is
  refused for a check-row port conflict after the store behind it has read the entry. The
  scrub then reads a clean row and goes back to idle, and every line must read back.

Each of these checks was seen to fail once on a changed copy of the RTL under
``build/cov/``: with ``ahb_hsize`` ignored the register case reported every sub-word
access answered OKAY, with invalid entries copied ACTIVE_6 read back wrong, and with the
buffer's release pick ignored the migration never ended.

Two default arms are excluded in the coverage sections of the sign-off files, each with its
reason: the scrub state of ``slc_lookup`` and the slot state of ``slc_wbuf`` have no input
that leads to their unused codes. Nothing else stays uncovered. Coverage counts lines and
branches only. Toggles, conditions within an expression and state transitions are not
measured, and no netlist has been measured.

Four-state check after reset
============================

Registers without a reset start at X in Icarus, so a four-state simulation shows whether
every reset reaches the logic behind the control outputs. ``make signoff-own`` runs
``tests/xprop/run_xprop.py``, which compiles ``tests/xprop/slc_xprop_tb.sv`` with the RTL
files of ``design.json``, the macro models in ``tests/models/`` and the ASAP7 platform's
Verilog models of the cells that the wrappers instantiate (``ICGx1``, ``AO22x1``, ``AO22x2``
and ``INVx1``, zero delay). Icarus runs it with ``-g2012 -gsupported-assertions`` on one
thread in about 20 s.

The bench drives ``slc_top`` from its pins in functional mode. ``clk_cache`` and
``clk_fabric`` run at 0.938 ns and 2.5 ns, and ``clk_test`` is held low, so the slot ring
keeps its unknown start state. Every reset is asserted at a falling edge, held for exactly
its minimum length from the interface specification (32 ``clk_cache`` or 8 ``clk_fabric``
rising edges) and released at a falling edge. The run goes through these phases:

- both resets from power-up, each released at its own minimum length,
- STATUS[4] polled over AHB-Lite until the ports open,
- traffic on port 0 with AHB-Lite reads of STATUS, DATA_CORRECTED, ACTIVE_0 and CLASS_0 in
  the background: WRITE, READ and FILL beats to ten dirty lines of one set of slice 0, which
  forces dirty victims out on the memory port,
- the cache reset alone under a stream of READs, with a READ offered from the first cycle
  after the release,
- the fabric reset alone under port traffic, with the AHB-Lite manager reset with it and a
  STATUS read started in the first cycle after the release,
- both resets together under traffic, then the traffic phase again.

Ports 1 to 3 stay idle with ``rsp{p}_ready`` high. The AXI4 subordinate keeps AWREADY and
WREADY high and answers each burst with OKAY.

Checks
------

Outputs are sampled at every falling edge of their own clock. The cache domain is checked
from the first release of ``rst_cache_n`` and the fabric domain from the first release of
``rst_fabric_n`` to the end of the run, through all later resets.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``req{p}_ready``, ``rsp{p}_valid`` (p = 0 to 3)
     - every ``clk_cache`` sample
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_wlast``, ``m_axi_bready``, ``scan_out``
     - every ``clk_cache`` sample
   * - ``rsp{p}_status``, ``rsp{p}_id``
     - while ``rsp{p}_valid`` is high
   * - ``m_axi_awid``, ``m_axi_awaddr``
     - while ``m_axi_awvalid`` is high
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every ``clk_fabric`` sample
   * - ``ahb_hrdata``
     - at the end of every read answered OKAY

A sample with any X or Z bit fails the run. So does a handshake or response that does not
arrive within 2,000 cycles, a traffic phase that ends without a burst on the memory port, or
a simulation past 60 us. The runner prints ``XPROP CHECK PASS`` or ``XPROP CHECK FAIL`` and exits 0 when
the bench passes, 1 when the bench fails and 2 when the check cannot run (a missing file or
cell model, a compile error, a crash or more than 100 s for the compile or the run).

``make signoff-own-selftest`` shows that the check catches a missing reset. It copies
``rtl/slc_port.sv`` to ``build/own/selftest/`` without the reset of ``req_ready``, runs the
check on that copy in place of the original and passes only when the run exits 1 and
reports ``req0_ready`` unknown, and when the same run on the repository RTL does not.

Result
------

The first run, on the RTL of commit 71a69d4, failed on one output. ``m_axi_wlast`` was
unknown in 1,016 of 2,864 ``clk_cache`` samples, from the release of the cache reset until the
first W beat was written::

   XPROP: m_axi_wlast unknown (0000000000000000000000000000000X) at 30.016 ns during power-up reset
   XPROP UNKNOWN: m_axi_wlast in 1016 samples

It is bit 128 of the head entry of ``u_axi_wr.u_w_queue``, an ``slc_fifo`` whose data entries
have no reset and whose head is selected by the read pointer whether the queue holds a beat
or not. ``m_axi_wlast`` is now driven low while ``m_axi_wvalid`` is low. On that RTL the check
passes:

.. list-table::
   :header-rows: 1

   * - Run
     - Unknown output
     - Verdict
   * - repository RTL with ``m_axi_wlast`` gated
     - none (2,864 cache and 1,079 fabric samples, 4 bursts, 77 AHB reads)
     - PASS
   * - ``slc_port`` without the ``req_ready`` reset (self test)
     - ``req0_ready`` to ``req3_ready``
     - FAIL, as required

Not covered
-----------

- RTL simulation is X-optimistic, because an ``if`` or ``case`` on an unknown select takes
  one branch. A pass here does not show that the netlist is free of X after reset.
- The concurrent assertions in the RTL are not evaluated, since Icarus does not support them.
- Test mode, shift and capture are not run, since the functional outputs are not defined
  there.
- Only port 0 carries traffic, with class 0 at its reset entry. No commit, migration,
  error injection, AXI back-pressure or error response is exercised.
- Each reset is applied once alone and twice with the other, at fixed points of the traffic.
