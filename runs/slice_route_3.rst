Slice route 3: read chain, tag channel and clock gates
=====================================================

Route 2 left the slice with 28,874 global-route overflow over the macro row
and 364 ps of register clock skew. This series changed the RTL of the read
data collection, the floorplan and the clock tree stage, and judged each
step with a global route of the legalized slice (stock adjustments of the
global route stage, ten congestion iterations, ``-allow_congestion``) before
any tree was built. All runs used six threads for the flow stages and three
for the trial routes.

Read chain
----------

The congestion report of route 2 named ``u_data/data_rdata`` first. The
netlist showed why: synthesis had joined the read data of ways of different
pairs in one gate::

  AO22x1_ASAP7_75t_L _4160_ (.A2(\data_rdata[414] ), .B1(\data_rdata[158] ), ...)

Way 1 (bit 158) and way 3 (bit 414) stand in different channels, so every
such gate pulled read data across a macro, where M1 to M4 are blocked and M5
runs vertically. The planned chain (one merge per pair, a single 128-bit bus
toward the west) existed only in the RTL.

The fix took four placements, each judged by its global route:

- Run 6: each pair's merge became a module kept whole in synthesis
  (``slc_read_merge``), and the tag pair's channel grew from 15 to 36 um for
  its 1,040 pins. Overflow fell to 8,376, all of it the chain, which the
  router ran along the 1 um strip under the row.
- Run 7: that strip is blocked on M2 to M5 after the grid is built. Overflow
  rose to 13,566, because the chain now ran straight across the macros: each
  merge took the chain from the east at the foot of its channel.
- Run 8: the merge selects its own pair only and the chain joins run in
  ``slc_data_array``'s flat logic. Overflow 23,112: the placer put the joins
  at the foot of the channels too.
- Run 9: the joins are kept modules (``slc_read_join``) fenced into the strip
  north of their channels. Overflow 7,747, now at the first data pair
  (x 160 to 240 um), where the stage 3 logic, the syndrome and the write data
  had settled, with ``u_data/pair_data``, ``pair_chain``, ``current_data`` and
  ``data_write_data`` named most.

Tool lines of run 9::

  M2   482250   201156   41.71%   3 / 1 / 5347
  M3   726036   292547   40.29%   1 / 5 / 1178
  M4   680986   218002   32.01%   3 / 1 / 847
  M5   646374   152926   23.66%   1 / 5 / 375
  Total 2535646 864631   34.10%   8 / 12 / 7747

Run 10 fences every cell of ``u_data`` apart from the pair selects into the
strip north of the check and data macros (the joins inside it). A first try
with the join fences and the data path fence overlapping stopped global
placement with ``GPL-0307`` (divergence), so the joins are now members of the
data path fence only. Placed at +3.1 ps with 33,359 cells, its global route
overflows 2,226, of which 1,609 on M2, still at the first data pair's channel
(x 160 to 200 um) and at the east end of the row, with ``u_data/pair_data``
and ``data_write_data`` named most::

  M2   482250   193557   40.14%   4 / 1 / 1609
  M3   726036   291858   40.20%   1 / 6 / 339
  M4   680986   223653   32.84%   4 / 1 / 147
  M5   646374   147707   22.85%   0 / 6 / 131
  Total 2535646 856775   33.79%   9 / 14 / 2226

Clock tree
----------

Trial trees on the placed database of slice_place_4, three threads, read the
register clock arrivals (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrivals, min / p50 / max
     - Gate clock pin ahead of its registers
   * - Route 2: 163 gates, trees below the gates
     - 206 / - / 571 ps
     - -
   * - 239 clones of at most 24 registers, ICGx1
     - 398 / 463 / 529 ps
     - 234 ps
   * - 356 clones of at most 16, ICGx3
     - 437 / 489 / 545 ps
     - 188 ps
   * - 356 clones of at most 16, ICGx3, tree on the free clock only
     - 325 / 359 / 413 ps
     - 105 ps

``-balance_levels`` changed nothing. With a tree below each gate the builder
hangs the gate about 200 ps ahead of its registers, and the enable path loses
that time (-348 ps into ``u_lookup/u_stage2_row_gate`` before repair). The
last row is what ``cts.tcl`` now does.

The SRAMs stay on the builder's tree, but each gets a buffer of its own
beside its clock pin, whose input then climbs the tree while that brings the
pin earlier. Tags and check macros reach the target of 50 ps ahead of the
registers' median; the data macros move up one level only, because the next
one is a long wire along the row. On run 9 the pins read 270 to 300 ps
(tags, check bits) and 366 to 430 ps (data) against a register median of
353 ps. A first version that moved the pins onto the nearest register-tree
buffer gave data macros 100 to 250 um of unbuffered wire (up to 780 ps).

The tree stage of run 9 ended with setup and hold met, and that of run 10
6.4 ps short of setup with hold met. In run 10 the data macros' pins read 385
to 439 ps against a register median of 365 ps. Run 9's lines::

  sram clocks: target 308.1 ps, 1 tree buffers removed
  cts slow: setup 0.1 ps, tns 0.0 ps, hold 31.8 ps
  cts fast: setup 246.7 ps, tns 0.0 ps, hold 14.5 ps
  cts: cells 38854, SLVT 20.3%, cell area 5571 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2 (slice_place_4)
     - Run 9
     - Run 10
   * - Placed WNS, ideal clocks
     - -2.3 ps
     - -5.8 ps
     - +3.1 ps
   * - Placed cells
     - 32,603
     - 33,758
     - 33,359
   * - Global-route overflow, placed
     - 28,511
     - 7,747
     - 2,226
   * - Setup after the tree, SS
     - -62.0 ps
     - +0.1 ps
     - -6.4 ps (TNS -86.4 ps)
   * - Hold after the tree, SS / FF
     - -80.8 / -67.0 ps
     - +31.8 / +14.5 ps
     - +25.6 / +9.9 ps
   * - Cells after the tree
     - 37,795
     - 38,854
     - 38,919
   * - SLVT share
     - 19.4%
     - 20.3%
     - 19.8%

The global route stage (``flow/scripts/global_route.tcl``, 50 congestion
iterations) was started on run 10's tree database on six threads. After 33
minutes it was in extra iteration 37 of 50 for overflow, at about a minute and a
half an iteration, and was stopped, so the stage's own overflow and the
repair after it are not known.

What failed or went unchecked: no run of this series was routed in detail,
so no figure here is extracted. The hold-buffer share in the stage summary
counts cells named ``hold*`` only and is not the layout metric. The register
skew is read from clock arrivals at the flops, not from
``report_clock_skew``, which also counts the gates' clock pins.
