===========================
Olivenite-SLC specification
===========================

Olivenite-SLC is the shared cache slice array of an automotive multicore SoC. Four
requester ports from the CPU cluster fabric reach four identical 32 KB slices through a
remap stage and a crossbar. Eight software classes each own a disjoint range of sets, and a
victim is never another class's line. Misses are answered on the response channel and the
requester fills the line through its own port. Dirty and migrating lines pass through a
32-line buffer in the top, and dirty lines leave on one AXI4 write port. The class table is
programmed over AHB-Lite on the fabric clock.

The kit is ASAP7. The cache clock runs at 1,066 MHz (0.938 ns), half the LPDDR4X-4266
clock, and every figure below is for the SS corner at 0.63 V and 100 C unless stated. What
is seen at the ports and registers is specified in the Olivenite-SLC interface
specification. This document covers how the array is built, placed, clocked and powered.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Planned cells
     - Macros
   * - ``slc_slice``
     - 4 (``u_slice0`` to ``u_slice3``, west to east)
     - 24,000 each
     - 8 ``fakeram_256x128``, 2 ``fakeram_256x64``, 2 ``fakeram7_64x256``
   * - ``slc_top``
     - 1
     - about 22,000 of its own
     - 3 ``fakeregfile_128x64``, 4 ``slc_slice``

The slice is hardened once and placed four times, and the top instantiates it with no
parameter override. The planned total is about 118,000 placed cells and 51 macros. The
requirements estimate the top at 14,000 cells, but the four 13-entry response queues alone
hold about 7,100 flops, so we plan for 22,000 and let the first synthesis count set the
figure.

Units of the top:

- ``slc_port`` (four copies): input register, remap, credit count, response queue and
  output register of one requester port.
- ``slc_req_switch`` (one per slice): round-robin choice among the four ports and the
  buffer, with a sticky grant for the beats of one line.
- ``slc_rsp_return``: routes slice responses to the port queues and to the buffer.
- ``slc_wbuf``: the 32-line writeback and migration buffer, eight lines per slice.
- ``slc_axi_wr``: the AXI4 write manager.
- ``slc_ahb_regs``: the AHB-Lite registers on the fabric clock.
- ``slc_table_sync``: the four-phase table handshake between the clocks.
- ``slc_class_table``: the active class table on the cache clock.
- ``slc_shift_clocks``: the five slot clocks for test.

Units of the slice are ``slc_slice_in``, ``slc_tag_array``, ``slc_lookup`` (tag compare,
class check, pending-entry match), ``slc_plru``, ``slc_pending``, ``slc_data_array``,
``slc_ecc_enc`` and ``slc_ecc_dec`` (Hsiao (72,64)), ``slc_walker``, ``slc_evict`` and
``slc_slice_out``.

SRAMs, clock gates, clock muxes and synchronizers are reached only through the wrappers
``slc_sram_256x128``, ``slc_sram_256x64``, ``slc_sram_64x256``, ``slc_regfile_128x64``,
``slc_clock_gate``, ``slc_clock_mux``, ``slc_reset_sync`` and ``slc_sync``. The scan lockup
latches are DLLx1 cells that the scan stitch places in the channels, since they exist only
in the scan netlist.

The shared constants are in ``slc_pkg``. The one that moves the size most is
``PENDING_ENTRIES``, and any value from 4 to 12 is accepted. The rule was to take the value
that comes nearest 24,000 placed cells. With 8 entries the slice synthesizes to about 32,000
cells (32,030) and places at about 32,600 (32,608), so the slice is over its planned size at
any allowed value, and 4 would be the nearest. We keep 8 because the testbench case for
design review finding DR-4 (``fill_after_walk``) needs eight reservations in one slice. A
miss whose FILL arrives after the walker has moved its line to another set is followed by
eight new misses in that slice, which must all get reservations. With 4 entries only four of
them can, the other four are answered RETRY for as long as the case holds their FILLs, and
the ``remap`` run fails.

The first synthesis of the top gave 48,284 cells against the 22,000 planned, mostly the
15,347 flops of the response queues and the port, crossing and writeback chain registers.

Pipeline and latency
====================

Every request takes the same fixed path whatever its outcome, so responses on a port come
back in request order and never collide. Latency is counted from the request handshake to
the first response handshake with ``rsp{p}_ready`` held high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
   * - 0
     - request accepted into the port input register
     - hub
   * - 1
     - remap, credit check, switch choice, register
     - hub
   * - 2
     - crossing register, one stage for every slice
     - band or channel
   * - 3
     - slice input register
     - slice
   * - 4
     - tag SRAMs capture the set
     - slice
   * - 5
     - tag read, compare, class check, pending match, register
     - slice
   * - 6
     - data and check SRAMs capture the hit way's row
     - slice
   * - 7
     - read, way select, syndrome, register
     - slice
   * - 8
     - correction, slice output register
     - slice
   * - 9
     - return crossing register
     - band or channel
   * - 10
     - response queue write
     - hub
   * - 11
     - port output register, ``rsp{p}_valid`` rises
     - hub
   * - 12
     - response handshake
     - port

The slice's part is six cycles (``SLICE_LATENCY``, edge 3 to edge 9). The requirement is 13
cycles at most without contention, so the plan of 12 leaves one spare cycle. The crossing
register at edge 2 may be removed only when a placed timing report shows the hub to slice 3
path closing in one cycle, which would give a second spare cycle.

Tag read, compare and class check share the cycle that ends at edge 5, which is the
tightest path in the slice. The compare is kept flat (one XOR level and a reduction tree per
way), and the pending match works on the registered request in parallel with the tag read.

Flow control
============

Credits and the response queue
------------------------------

Each port keeps a response queue of ``RSP_QUEUE_DEPTH`` entries. A credit is taken when a
request is accepted (edge 0) and returned at its response handshake (edge 12).
``req{p}_ready`` is a flop output, so the returned credit can be used by an acceptance at
edge 13 at the earliest. A credit is therefore busy for 13 edges, and a port sustains one
beat a cycle only with 13 credits. With 12 it would reach 12/13 of the rate, that is 923
lines per 1,000 cycles. We set ``RSP_QUEUE_DEPTH`` to 13.

Because the queue holds a response for every credit, a stalled requester (``rsp{p}_ready``
low) fills only its own queue and stops only its own port. The slices never see the stall.

Switch and slots
----------------

- The switch sends a slice at most one request a cycle, and the slice never pushes back.
- A request that loses the switch waits in its port, whose ready falls. It is not answered
  RETRY.
- A slice granted to a source for beat 0 of a line stays granted for beats 1 to 3 of the
  same line while they arrive in the following cycles. Ports streaming aligned buffers fall
  into step this way, instead of convoying behind each other on one slice.
- A request that the slice cannot serve in its slot is answered RETRY. The causes are listed
  in the interface specification.
- While slice k asserts ``maint_req``, the switch leaves its slot empty and pulses
  ``maint_slot`` in cycles where the cycle count modulo 8 equals 2k. Victim readout, the
  walker, tag repair and scrub use these slots. Pure hit traffic asks for none.
- The slice emits writeback beats exactly ``SWB_LATENCY`` (6) cycles after the slot that
  read them. This is one cycle more than first planned, because a writeback beat leaves
  corrected, like a READ beat, with the check bits as stored. Because slot cycles differ between slices, beats of two slices never meet on the
  shared writeback chain.

Pending entries
---------------

A pending entry holds a miss reservation (line, class, victim way, the missing request's
port and id, and a four-bit mask of FILL beats received) until all four FILL beats are in, a
line that has left the slice until the buffer reports it written to memory or installed
again, or both at once for a miss with a dirty victim. A lookup that matches an entry is answered RETRY, never from the array. A
migrating line is installed under its own pending entry, so the walker never needs a second
one.

At reservation the victim's tag is invalidated in the same write that reserves the way, so
the victim can no longer hit. A dirty victim is read out in maintenance slots under its own
pending entry, and its way takes no FILL data until its four data beats and its check row
have been read.

- A miss is given an entry only when one is still free after the allocation of the slot
  ahead of it, and two while the walker is busy, so the walker always finds one. Otherwise
  it is answered RETRY.
- The lowest free entry is allocated.
- Matches reflect the entries as they were two edges earlier, except for a reservation
  completed by one of the two slots ahead. A lookup can therefore still be answered RETRY
  in the two cycles after the buffer's completion of its line.

Store throughput
----------------

A store reads the check row at edge 6 and writes it back at edge 8, which would cost the
check macro two cycles a beat. A check-row write buffer (one entry per check macro) holds the
newest value of one check row and merges consecutive stores to one line, so a line of
full-strobe stores costs one check-row read and one check-row write. A store to another row
moves the old row to the macro in the write slot that the store owns anyway. Streaming
full-strobe write hits then also reach one line a cycle.

Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Organization
   * - ``fakeram_256x128``
     - 8 a slice
     - 16.72 x 84.0
     - data, one per way, row = set x 4 + beat
   * - ``fakeram_256x64``
     - 2 a slice
     - 16.72 x 42.0
     - check bits, macro = way[2], row = set x 4 + way[1:0], 16 bits for each of four beats
   * - ``fakeram7_64x256``
     - 2 a slice
     - 33.25 x 46.8
     - tags, macro = way[2], row = set, 64 bits a way
   * - ``fakeregfile_128x64``
     - 3 in the top
     - 8.36 x 33.6
     - buffer, two for data (row = slot x 4 + beat), one for 16 check bits and 48 bits of
       line state a beat

A tag entry holds the whole line address (34 bits), the class (3), valid, dirty and 7 check
bits (Hsiao (46,39)), so the walker can compute any line's new set. Each 64-bit data word
has 8 check bits (Hsiao (72,64)), 16 a beat.

No macro has a write mask. Tag rows, check rows and partly written data words are therefore
read, merged and written back two cycles later. Every read of a data, check or tag row
compares its macro and row with the writes still in flight from the two slots ahead and
takes their merged value. Without this forwarding, back-to-back beats of one line lose check
bits and two stores in one set lose a dirty bit.

- The data row written by the slot one ahead lands after the syndrome of a READ or partly
  strobed WRITE is formed, so that slot corrects the written row (edge 8) in place of the
  row it read. The written word is clean unless a partial store kept a double-bit error in
  it, and then the syndrome formed from the row as read is the one kept. No RETRY is needed,
  except right behind a write that takes an injected data error. The check row of a fill or
  install completion one slot ahead is forwarded ahead of the syndrome, so a READ in the
  slot after the fourth FILL beat hits.
- FILL and INSTALL beats write only the data macros until the fourth beat, so they are never
  refused for a data or check port. The READ or store that meets them is answered RETRY,
  unless it is a waiting request that outranks the beat (below).
- A lookup reads both tag macros. When the slot two ahead writes one of them, a lookup of
  the same set takes the written row and a lookup of another set is answered RETRY. READ
  hits never write the tag row, so streaming hits see no tag conflict.
- A slot that uses the tag row or entry state of the slot one ahead is answered RETRY when
  that slot is. A slot already bound to be retried is not used as a source, so a retry
  never runs down a chain of slots of one set.
- Each slice keeps waiting requests for its six sources: the four ports, the buffer and the
  maintenance operation. The ports and the buffer share a pool of 17 entries, and the
  maintenance operation has one record of its own, which stands for whichever operation
  takes the next slot. A request or INSTALL beat refused for a tag, data or check port takes
  a free entry, which holds its source, line and beat. The entries of one source queue in the
  order in which they were taken, and the first of them is the source's record. When the
  record frees, the next entry of its source becomes the record. Records are ranked by the
  order in which they were armed, and an entry that becomes the record ranks as armed then.
  When the request of a record is sent again, a slot two ahead of it that writes a tag, data
  or check row gives up those writes unless it holds an older record and was given its own
  ports, and a slot one ahead whose tag row or entry state it would take gives that up. Such
  a slot is answered RETRY, or repeated for maintenance, and counts as refused for a port.
  An entry armed again by its own request keeps its place, and an entry whose request has
  not come back within 128 cycles is dropped. The pool keeps one entry free: when only one
  is free, the lowest entry that was last refused at least 11 cycles earlier and whose
  request is not coming back in that cycle is dropped.

- A fill and a migration install write a line's check row once, when the fourth beat is in.
- A single-bit data error is corrected in flight and counted. A double-bit error returns
  ERROR and is counted. A partly strobed store over a double-bit error is answered ERROR and
  counted, its bytes are merged, and the old syndrome is kept in the check bits, so the word
  reads as uncorrectable until it is fully rewritten.
- Readout beats leave corrected, with the check bits as stored, which still match.
- Tag entries are tested in the cycle after the compare. Any tag error in a way that is not
  broken turns the response into RETRY and starts a scrub, which reads the entry in one
  maintenance slot and writes it in the next. A single-bit error is rewritten corrected. A
  double-bit error empties the entry and marks the way broken, so requests of the set that
  match no good way get ERROR from then on, two maintenance slots after the error was
  found.
- The wrappers gate ``ce_in`` and ``we_in`` with the scan enable, so no SRAM is written in
  shift.

The kit's fakeram models OR a write into the old word, and two of the four types ship no
model, so we keep our own behavioural models of all four. All four macros have only a typical
Liberty view. They are derated by 10%, and every figure that rests on them is an estimate.

Remap and migration
===================

A class table entry holds a base (8 bits) and a log2 size (2 to 8), with the base a
multiple of the size. For line address L the global set is G = base + (L mod 2^log2). The
slice is G[1:0] and the set in the slice is G[7:2]. Because base[1:0] is zero, the slice is
always L[1:0], every class spreads over all four slices, and a remap moves a line only to
another set of the same slice.

- A commit moves one class's new entry to the cache clock by a four-phase handshake over
  stable data, captured only on the request's rising edge. The staging entry is not reset by
  the fabric reset.
- During migration the hub sends the slice both the old and the new set of each request of
  the migrating class. The slice uses the old set while its walker has not released it, and
  the new set after.
- Each slice's walker visits the class's old sets in order. In each set it cancels the
  class's miss reservations whose lines move and reads every line of the class. A line whose
  set is unchanged stays. Any other line goes through the buffer and comes back as four
  INSTALL beats for its new set.
- An install takes only an invalid, unreserved way. When there is none, a dirty line is
  written to memory and a clean one is dropped. Installs are never refused because of the
  walk.
- A set is released only when every line taken from it is installed or written, one cycle
  after the buffer reports the last of them done. A request whose old set is being walked,
  or whose line is in flight, is answered RETRY. A lookup of the set can still be answered
  RETRY for the walk for up to three cycles after that report.
- A FILL that matches no reservation (one cancelled by the walker, for example) is answered
  OK and dropped.
- A further commit is refused from the moment one is accepted until all four slices have
  finished that migration, whichever class it names.

The walker visits old sets in increasing order. A request of the migrating class uses its
old set above the walker's set, is answered RETRY on the walker's set, and uses its new set
below it. On reaching a set the walker marks it and waits four cycles, so that requests that
saw it unmarked commit. It then cancels the class's reservations in the set whose lines move
and takes the lines that move, one per maintenance slot. A cancelled reservation keeps its
way until its victim readout, if any, is done, and a broken way is never taken.

Protocol rules
--------------

The protocol models had to fix these rules, and the RTL follows them:

- After every MISS the requester reads the line from memory and sends its four FILL beats,
  whether or not a reservation was made, since it cannot tell. A WRITE that missed is sent
  again after its FILL beats are answered, and a FILL beat answered RETRY is sent again with
  the data first read.
- A FILL beat is matched against every pending entry of the slice on line, class, port and
  id, and is written into the entry's own set and way. A FILL beat whose old set is being
  walked is answered RETRY like any request.
- Requests that reach a set before the walker's mark are served as before the walk, and a
  request that sees the set in two walk states is answered RETRY (the RTL uses the
  four-cycle drain above).
- A way is a victim or an install target only while no dirty line is waiting to be read out
  of it. This also covers a way whose reservation was cancelled.
- The walker never skips a line. Misses leave it a free pending entry, and a take that meets
  a port conflict is repeated in a later slot.
- The release of an old set waits for every line that the walker took from it. A victim
  writeback started before the walk does not hold the release, because lookups of that line
  are answered RETRY through its pending entry until the buffer's completion.
- Requests dispatched before the commit carry only the old set. They reach the slice ahead
  of the walker's first step, so they are served before any set is released.
- An install takes an invalid way of the new set that is neither reserved nor waiting for a
  readout, and never evicts. Its pending entry is freed at the buffer's completion, so
  lookups of the line are answered RETRY between the install and the completion.
- A store always reads the check row. It writes the tag row only when it sets the dirty bit.
- The last FILL beat writes the tag row at edge 6 and the whole check row, from the check
  bits kept in the pending entry, at edge 8.
- The victim may be any eligible way, which covers every pseudo-LRU state.

The protocol models themselves use one entry for the reservation and one for a dirty
victim's readout. The RTL keeps both in one entry, so a miss with a dirty victim needs one
entry, not two.

Protocol properties
-------------------

The message protocol and the slice pipeline are model-checked in Murphi before the slice RTL
is written, at the smallest size at which requests collide. The models must show that:

- a line of a class lives in exactly one place,
- no lookup answers from a stale copy,
- a dirty line in flight is never answered MISS,
- every reservation is freed,
- no request is lost, livelocked or deadlocked,
- a READ or partly strobed WRITE right behind a write of its data row is never retried for
  that row, whatever the other ports send, because the row is forwarded to it. It is
  answered 12 cycles after acceptance (13 at most), as any hit. Only a write that takes an
  injected data error retries it, once for each INJECT, so a request sent again at once is
  then answered within 25 cycles of its first acceptance (two passes and the cycle to
  resend),
- a request, INSTALL beat or maintenance operation refused for a tag, data or check port
  becomes its source's record when its source holds no other entry. From then on it loses
  at most one pass to each record armed before its own, whatever the other sources send, so
  with six records it is served within seven passes. A request sent again at once is
  answered within 90 cycles of its first acceptance, and within 38 cycles (three passes)
  when at most one other record is older. A RETRY for another cause alone frees the entry,
  and the count starts again at the next refusal for a port. An entry whose request has not
  come back within 128 cycles is dropped,
- a request or INSTALL beat refused while its source holds entries takes a free entry
  behind them. With j entries of its source ahead of it, all sent again at once, it is
  served within 6j + 7 passes and answered within 78j + 90 cycles of the acceptance that took
  the entry: 168 cycles (13 passes) in the next entry, behind the record alone. When the
  record's request is not sent again, the record is dropped 128 cycles after its last
  refusal and the next entry takes its place then,
- a refused request always finds a free entry, and a request sent again at once is back
  within 10 cycles of its refusal, so its entry is never dropped. At most 16 other entries
  are ahead of it, in its own queue or as older records, and each of them ends within 924
  cycles (seven passes of at most 132 cycles) however its requester resends. Any request
  that its requester sends again at once is therefore answered within 15,000 cycles of its
  first refusal for a port, however many requests of its port are outstanding or refused
  and whatever the timing of their resends. A request that is sent again later keeps its
  entry unless the pool is down to one free entry, and takes a new one at its next refusal.

The pipeline model holds the tag, check and data rows as read-modify-write state with the
forwarding from the two slots ahead and no other bypass. It merges the data row written one
slot ahead at the read, where the RTL takes it after the syndrome, and it has neither the
check-row write buffer nor a liveness check. That forwarding, the buffer, the waiting
requests and the bounds above rest on the testbench alone. The runs, their sizes and what
they leave out are given in Protocol models.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Reaches
   * - ``clk_cache``
     - 0.938 ns
     - 8 ps, 30 ps
     - everything in func
   * - ``clk_fabric``
     - 2.5 ns, asynchronous
     - 75 ps, 75 ps
     - ``slc_ahb_regs`` and one side of ``slc_table_sync``
   * - ``clk_test``
     - 2.0 ns
     - 8 ps, 30 ps
     - ``slc_shift_clocks``
   * - ``clk_slot0`` to ``clk_slot4``
     - 10 ns, rising at 0, 2, 4, 6 and 8 ns, 4 ns high
     - as ``clk_test``
     - slot k's flops in shift and capture

No uncertainty is given for the test clock, so we use the cache clock's.

``slc_shift_clocks`` is a five-flop ring on ``clk_test`` holding the pattern 11000. Slot k
is taken from flop k through a clock gate cell, which gives a clean 40% duty. Slot 0 clocks
the top's own flops, including the fabric domain, and slot k + 1 clocks slice k. In
``test_mode`` a clock mux at each slice's clock pin and one in the hub select the slot clock.

The slice has one clock port, ``clk``. Its SDC names it ``clk_cache`` in func and
``clk_slot`` in shift and capture.

Resets
------

``rst_cache_n`` and ``rst_fabric_n`` are asynchronous inputs, each synchronized in its own
domain (asynchronous assertion, synchronous release). Each domain also sees the other's
reset through a synchronizer. The cache reset reaches each slice's ``rst_n`` through
pipeline registers, and every other flop has a synchronous reset because the ASAP7 scan
flops have no reset pin. In ``test_mode`` the resets come straight from the pins. The
behaviour and the minimum lengths are given in the interface specification.

After a cache reset each slice sweeps its tag rows, one set a cycle, while the switch sends
it nothing. The ports open only when the table is loaded and all four sweeps are done.

Scan
----

- Scan is inserted after synthesis by our own script. Each level has 8 balanced chains.
- A top chain runs from ``scan_in[i]`` through the top's own segment (slot 0), then slices
  0 to 3 (slots 1 to 4), to ``scan_out[i]``.
- A DLLx1 lockup latch on the launching slot's clock sits at every slot crossing, in the
  channel between the two partitions.
- Clock gates are ICGx1 cells behind ``slc_clock_gate`` with SE on the scan enable.
- The slot ring, the reset synchronizers and the lockup latches are not scanned.
- The ``scan_en`` pin is captured by one unscanned flop on ``clk_slot4`` that drives every
  slot's scan enable. A change launched at a slot 4 edge (8 ns) reaches slot 0 at its next
  edge 2 ns later and slots 1 to 4 at 4 to 10 ns, so the slots change mode in chain order 0,
  1, 2, 3, 4 within one shift cycle. The path to slot 0 has 2 ns and is timed.
- The internal scan enable is held by case analysis in func (0) and shift (1) and timed in
  capture.

Floorplan
=========

Utilization is taken as the placed area of cells and macros over the core area, as the
floorplan tool computes it.

Slice
-----

The macros of one slice cover:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 8
     - 8 x 1,404.5 = 11,235.8
   * - ``fakeram_256x64``
     - 2
     - 2 x 702.2 = 1,404.5
   * - ``fakeram7_64x256``
     - 2
     - 2 x 1,556.1 = 3,112.2
   * - Total
     -
     - 15,752.5

The 24,000 cells come to about 3,300 um2 at an average of 0.14 um2 a cell (a scan flop
SDFHx1 is 0.36 um2, most gates 0.06 to 0.13 um2). At 54% the core needs
(15,752.5 + 3,300) / 0.54 = 35,280 um2, which at 3:1 is 325 x 108.5 um. We take
**327 x 109 um** (53.5%). The height gives 1,703 M6 tracks at 64 nm pitch and leaves a 24 um
logic strip above the 84 um data macros.

The macros block M1 to M4 and have their pins on one edge, on M4. Pins can only be reached
from a channel beside that edge, and signals can leave a macro row only through the north
strip, because M4 is blocked over the macros and M6 carries only power. The slice is laid out
west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - control
     - 93
     - pins on the west edge, ``slc_slice_in``, ``slc_slice_out``, lookup, pending entries,
       pseudo-LRU, walker, eviction, ECC
   * - tag column
     - 33.25
     - two tag macros stacked at the south edge, R0, pins facing the control region
   * - check channel
     - 8
     - pin access and drivers of the check macros
   * - check column
     - 16.72
     - two check macros stacked, R0
   * - four data pairs
     - 4 x 41.44
     - two data macros each, MY and R0, pin edges facing an 8 um channel
   * - gaps
     - 4 x 2
     - halos at non-pin edges and the east edge

The sum is 326.7 um. The 15.4 um above the tag column carries the buses between the control
region and the macro row (about 320 signals on M2 and M4, which offer about 750 tracks).

Each data pair channel is 8 um wide. The two macros of a pair share the write data bus and
the address, and their read outputs are merged by AND-OR cells placed in the channel beside
the pins. About 269 signals a pair then run north to the strip on M3 and M5 (48.6 tracks a
micron together), which needs 5.5 um at full use and 7.2 um at 77%, plus one column of
cells. The merged read data of each pair joins an AND-OR chain in the strip, so a single
128-bit bus runs back to the west end.

The SRAM clock pins are hung on the register tree about 50 ps early, so that their 50 ps
input hold needs no buffers.

As built, the slice departs from this plan (Implementation flow, section Slice floorplan).
The two tag macros stand side by side with a 33 um channel for their 1,040 pins, and the
check macros and each data pair are mirrored around channels of about 14 um, which share
the width that the other regions leave. The data array's logic is
fenced into a 29 um strip along the north edge. The first tag macro stands at the west edge
of the core, and every pin sits on the west edge above the tag macros, so that no net has to
run around a tag macro between the pins and the tag channel. The die is 346.7 x 117.2 um,
at 52.9% utilization after legalization (slice route 5).

Slice routing uses M2 to M5. M6 holds only power straps, and the abstract shows M6 only at
the straps, so the top can route over the slice on M6 and M7. Every pin is on the west edge
above the tag macros, on M4, and all four copies have the same pins.

Top
---

The top is a 12:1 strip between the CPU cluster fabric on the north edge and the memory
controller on the south edge. Its height is one slice (109 um) plus a north and a south band
of 8.5 um, which is 126 um. At 12:1 the width is 1,512 um. Four slices and four 10 um
channels take 1,348 um, which leaves a **164 um** hub at the west end.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Contents
   * - hub
     - 0 to 164
     - ports, switches, response queues, buffer and its register files, ``slc_axi_wr``,
       AHB-Lite, test
   * - channel 0
     - 164 to 174
     - slice 0's clock mux, reset stage, writeback chain stage 0, lockup latches
   * - ``u_slice0``
     - 174 to 501
     -
   * - channel 1
     - 501 to 511
     - as channel 0, for slice 1
   * - ``u_slice1``
     - 511 to 838
     -
   * - channel 2
     - 838 to 848
     - as channel 0, for slice 2
   * - ``u_slice2``
     - 848 to 1,175
     -
   * - channel 3
     - 1,175 to 1,185
     - as channel 0, for slice 3
   * - ``u_slice3``
     - 1,185 to 1,512
     -

Slices sit at y = 8.5 um, R0, with their pin edge facing the hub. The hub's area
(20,700 um2) is set by the strip's shape and its pin edges rather than by its cells, which
with the register files come to about 5,400 um2. Its density stays near 26%, which leaves
room for the response queues if the first synthesis count grows.

The crossing registers of each slice (edges 2 and 9) are placed halfway between the hub and
that slice's west edge, in a band or a channel, so that no hop is longer than about 520 um.
Placed beside the slice instead, the hop from the hub to slice 3 would be about 1,010 um in
one cycle, and only a placed timing report may allow that.
The writeback chain has one stage in each channel, so each of its hops is one slice long
(337 um).

Pins:

- Requester and response ports (1,344 pins) on the north edge over the hub, on M5 and M7 in
  turn at 0.192 um pitch on each layer, about 129 um.
- The memory port (223 pins) on the south edge over the hub, on M5.
- AHB-Lite, test, clocks and resets (116 pins) on the west edge, on M4 and M6.

Channels
--------

Every channel is 12 um wide at most. The 10 um top channels hold about 540 flops of one
slice (the writeback chain stage and, where the midpoint falls in it, a crossing register)
with their repeaters, which is about 200 um2 of 1,090 um2. The 8 um channels inside the
slice are sized by their pin routing above.

M6 track budget over a slice
----------------------------

The crossing buses run east on M6 over the slices and in the bands, with repeaters and the
crossing registers in the channels and the bands. M2 and M4 are too resistive for a 337 um
hop. The worst place is over slice 0, where everything for slices 1 to 3 passes:

.. list-table::
   :header-rows: 1

   * - Signals
     - Each
     - Over slice 0
   * - requests to slices 1 to 3
     - 208
     - 624
   * - responses from slices 1 to 3
     - 140
     - 420
   * - control of slices 1 to 3 (credits, slots, table, walker, errors, scan enable, test
       mode, reset)
     - 51
     - 153
   * - writeback chain, stage 1 to stage 0
     - 190
     - 190
   * - scan chains, slice 0 to slice 1
     - 8
     - 8
   * - Total
     -
     - 1,395

The supply is:

.. list-table::
   :header-rows: 1

   * - Item
     - Tracks
   * - M6 over the slice, 109 um at 64 nm
     - 1,703
   * - slice M6 strap pairs (10, at 10.8 um pitch, 13 tracks each)
     - \-130
   * - bands, 2 x 8.5 um
     - 265
   * - total
     - 1,838
   * - after the top's M6 adjustment of 0.15
     - 1,562

The demand is 89% of the adjusted supply. A strap pair (two 0.288 um straps 0.096 um apart,
with signal spacing each side) blocks 12.25 tracks, so the pair pitch must stay at 10 um or
more. The stock pitch of 4.32 um would take 25 pairs and about 310 tracks, and the buses
would not fit. The first global route of the top decides this. If M6 overflows over slice 0,
the bands grow to 12 um each, which adds 110 tracks. The die then grows to 133 um, and at
12:1 the hub widens to 248 um.

The global route of the placed top with 11.88 um bands (top placement 10) still overflowed
over ``u_slice0``, where 1,424 signals cross, because the router gave about 600 horizontal
M6 tracks over a slice. The global router takes most of M6 over a hard block whose M5 is
obstructed in its abstract, though not under a routing blockage of the top's own. The top's
stages therefore read a copy of the slice abstract without its M5 and V5 obstructions, and
the floorplan blocks M5 over each slice. The router's M6 resources rose from 3,696,877 to
5,932,657, and the rest of M6 over a slice goes to its own straps (top placement 11). The
crossings then fit by count, about 2,070 tracks for 1,421 signals, but the repeaters of the
crossing buses crowd the north band, since the slice pins sit in the upper part of its west
edge. The band of each repeater chain is not chosen yet.

Power grid
==========

Power comes from bumps on a 50 um grid, VDD and VSS alternating, onto M9 (vertical) and M8
(horizontal). M7 straps carry it onto the slice's M6 straps and the top's own grid.

- Slice: M1 and M2 rails on the cell rows, M5 straps, and M6 strap pairs at 10.8 um pitch.
  The macros' M4 power pins connect to the M5 straps over them. The slice abstract exposes
  VDD and VSS on M6 only.
- Top: M7 strap pairs over the slices land on the slice M6 straps. The hub has its own rails
  and M5 and M6 straps. The bands and channels carry no M6 strap, because M6 is needed for
  the crossing buses there, and their rails reach M7 through via stacks.
- The IR analysis places a voltage source at every bump.

Budgets
=======

IR drop
-------

The requirement is 3% per rail at 1.25 times the larger of two loads. The drop at one times
that load must therefore stay under 3% / 1.25 = 2.4% (15.1 mV at 0.63 V). The drops of the
two levels add, so we share the figure out:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at one times the load
     - mV
   * - slice
     - 0.8%
     - 5.0
   * - top
     - 1.6%
     - 10.1
   * - total
     - 2.4%
     - 15.1

The two loads are the functional peak (all ports streaming hits while a walker migrates) and
the worst shift slot (one slice toggling at 50%, averaged over its 2 ns). Our own script
checks 1.25 times the larger of the functional peak and each shift slot, per slot and per
level.

SRAM power for IR is 5 mW per ``fakeram_256x128``, 4 mW per ``fakeram7_64x256`` and 3 mW per
other macro when accessed every cycle, scaled by the access rate. At the functional peak a
slice makes one lookup and one beat a cycle, the walker's accesses taking the emptied slots:

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses a cycle
     - mW
   * - two tag macros (every lookup reads both)
     - 1 each
     - 8
   * - data macros (one way a beat)
     - 1 in total
     - 5
   * - check macros (one a beat)
     - 1 in total
     - 3
   * - slice total
     -
     - 16
   * - three buffer register files (one write and one read port each)
     - up to 2 each
     - 18
   * - array total
     -
     - 82

These rest on typical-only SRAM figures and are estimates. No SRAM is accessed in shift.

Skew, cells and threshold voltages
----------------------------------

- Skew is held to 100 ps on ``clk_cache`` over every flop and SRAM clock pin of the flat
  design, and within each slot.
- Hold buffers may take at most 10% of the slice's cell area and 8% of the top's.
- SLVT cells are at most 35% of the cells.

Throughput
----------

The testbench's workload run prints these figures, over at least 4,000 steady cycles:

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Goal
   * - ``lines_per_kcycle``
     - four ports streaming read hits through their own page-aligned buffers
     - 1000
   * - ``write_lines_per_kcycle``
     - the same with full-strobe write hits
     - 1000
   * - ``random_lines_per_kcycle``
     - random lines
     - none, recorded
   * - ``hit_latency_cycles``
     - one read hit with ``rsp{p}_ready`` high
     - 13 at most (12 planned)

A line is four beats, and the figure is rounded to whole lines.

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - static IR drop per rail
     - 3% at 1.25 times the larger of the functional peak and the worst shift slot (2.4% at
       one times, 0.8% slice and 1.6% top)
     - sign-off IR check and our own per-slot script
   * - SRAM power for IR
     - 5 mW per 256x128, 4 mW per 64x256, 3 mW per other macro, scaled by access rate
     - the IR run's power file
   * - setup and hold
     - closed in func, shift (with the slot offsets) and capture, at the slow and fast
       corners
     - sign-off timing
   * - SLVT cells
     - 35% of cells at most
     - our own script on the final netlist
   * - hold buffers
     - 10% of slice cell area and 8% of top cell area at most
     - our own script on the final netlist
   * - clock skew
     - 100 ps on ``clk_cache`` across the hierarchy, and within each slot
     - sign-off timing and our own flat timing script
   * - hit latency
     - 13 cycles at most
     - testbench
   * - streaming throughput
     - 1000 lines per 1,000 cycles
     - testbench
