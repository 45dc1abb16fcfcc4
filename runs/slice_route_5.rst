Slice route 5: no logic west of the tags
=========================================

Run 15 of route 4 ended its global route with 102 overflow at the mouth of
the tag channel, and run 14 before it, with a wider column, converged but
ran its nets at two to four and a half times their half perimeter. Both
came from logic in the column west of the first tag macro: the macro blocks
M1 to M4, so every net between the column and the tag channel climbed over
its north edge. Run 16 takes the column away. The first tag macro stands at
the core's west edge, and every pin sits on the west edge from 2 um above
the tag macros to the north corner (``flow/slc_slice/pins.tcl``). The flow
ran in ``build/s16`` on six threads, from the synthesis of run 15 (same
RTL and settings, so its stamp was unchanged).

Placement
---------

::

  floorplan: macros 15753 um2, cells 4518 um2, core 344.57 x 115.02 um, die 346.73 x 117.18 um
  floorplan: tag channel 33.00 um, 5 pairs with 15.55 um channels
  scan_stitch: slc_slice 8 chains of 752 to 753 own flops, 0 lockup latches, parities 10000000, 10768 um of chain wire
  worst slack max -3.88
  check_floorplan: die aspect: 346.73 x 117.18 um, 2.96:1 (target 3:1 +- 0.15) ok
  check_floorplan: utilization: 52.9% (target 54% +- 3) ok

The 18 um the column took went back to the five pair channels (15.55 um
each, 13.99 before).

Clock tree
----------

The data SRAMs' climb in run 15 stopped one level up, 361 to 422 ps
against a 314 ps target. The walk up from each pin showed why: the next
driver was ``wire6775``, a buffer that the tree builder's net repair had put
on a long tree net, and the climb only knew the builder's ``clkbuf`` and
``delaybuf`` names. The climb now takes any wire buffer on a clock net as a
tree level, and at each level tries the new buffer both at its pin and
beside the tree buffer that fed it. On run 15's tree in a test session the
data SRAMs then climbed three to six levels, and in run 16::

  sram clocks: u_data/g_data\[4\].u_data_sram/u_macro from 472.2 to 296.4 ps, 4 levels up
  sram clocks: u_data/g_data\[7\].u_data_sram/u_macro from 498.9 to 278.5 ps, 5 levels up
  sram clocks: target 318.9 ps, 1 tree buffers removed
  gate clocks: 16 gates, target 363.2 ps, 2 tree buffers removed
  cts slow: setup -37.6 ps, tns -1127.9 ps, hold 27.9 ps
  cts fast: setup 267.9 ps, tns 0.0 ps, hold 14.9 ps

The hold repair inserted 1,525 buffers (2,647 in run 15), and the stage
ended with 38,537 cells (1.2% of the cell area in hold buffers). The worst setup paths end at the data SRAMs'
write data inputs, since their clocks now arrive 50 to 100 ps before the
registers that launch into them.

The stamp of this stage was written when the stage started, and the climb
script was edited once more (the wire buffers) in the minutes before the
session read it. The stamp was written again after the stage from the
script that ran, so that it names the inputs that made the database.

Global route
------------

The first global route (stock settings of the stage) ended after 50
iterations with 17 overflow, 3 gcells at the top of the first data channel
(x 170 to 175 um, y 84.4 um), vertical, on nets of the pair's read chain
and write data::

  M3   704252   258826   36.75%   0 / 1 / 1
  M4   663103   234544   35.37%   1 / 0 / 13
  M5   701124   143204   20.42%   0 / 1 / 3
  Total 2537585 805779   31.75%   1 / 2 / 17

Its wire length was 542,291 um. A diagnostic route of the same database
(5 iterations, congestion allowed) gave 449,024 um of guides on M2 to M5
against 356,619 um of half perimeter, 1.26 times, against 1.61 in run 12.
The longest nets beyond their half perimeter are now the write data buses
of ``u_data``, which run along the strip and drop into four channels, so
their length is their comb shape and not a detour.

A second route kept less of M3 and M5 in the top 6 um of each data
channel only (``set_global_routing_region_adjustment``). The router then
reported 4.8 million M3 and 7.8 million M5 resources instead of 0.7
million each, and ended with 1,956 overflow. That change was taken out.
The third route keeps 30% of M3 and 5% of M5 free everywhere (35% and 10%
before), since both vertical layers were far from full. It converged in 13
iterations (3.5 minutes against 45) with no overflow and 524,664 um of
wire::

  M2   469106   163059   34.76%   0 / 0 / 0
  M3   776620   250073   32.20%   0 / 0 / 0
  M4   663103   235310   35.49%   0 / 0 / 0
  M5   766084   131897   17.22%   0 / 0 / 0
  global_route slow: setup -330.2 ps, tns -102662.3 ps, hold -43.2 ps
  global_route fast: setup 23.3 ps, tns 0.0 ps, hold -85.1 ps

The stage's repairs then failed twice. With all of them inside one
incremental session of the router, setup repair stopped at once with
``GRT-0228`` (an edge usage of 65535). With each repair outside the
incremental mode and a legalization inside it, as the stock flow runs
them, repair_design buffered 142 nets and setup repair took the worst slack
from -330.2 to -235.3 ps (839 endpoints left, still at the data SRAMs'
write data). Hold repair then faced 3,697 endpoints, filled the routing
(``GRT-0232``), and the last incremental route ended with congestion, so
the stage failed and run 16 goes no further.

Timing on global-route parasitics
---------------------------------

The diagnostic route above was timed with ``estimate_parasitics
-global_routing``::

  grtdiag slow: setup -392.5 ps, tns -132198.5 ps, hold -98.2 ps
  grtdiag fast: setup -34.1 ps, tns -97.6 ps, hold -133.6 ps

Two causes stand out, and neither is a detour.

- The builder makes two trees: one for the clock gates and SRAMs ("for
  macros", 531 sinks) and one for the 414 ungated registers (``clk_regs``),
  which it balances with three delay buffers. On placement parasitics their
  medians agree (368.8 against 373.8 ps). On global-route parasitics the
  first tree's long top nets slow down (``clkbuf_1_1_0_clk`` 150 ps) and the
  second tree's short ones do not, so an ungated register launches 250 ps
  before the gate that it feeds captures (-133.6 ps hold at FF, into
  ``u_data/u_last_check_row_gate.u_icg_split1``).
- A data SRAM hung near the root arrives at 351 ps, and the registers that
  launch its write data at 580 ps, so its inputs lose 230 ps (-392.5 ps into
  ``g_data[6]``).

Both need the tree balanced on global-route parasitics rather than on
placement ones, which the tree stage does not yet do.

Run 17: the second tree hung on the first
-----------------------------------------

Run 17 repeats run 16's tree stage on run 16's legalized database
(``SLICE_PLACED``), with three changes to ``flow/scripts/sram_clocks.tcl``
and ``flow/scripts/cts.tcl``:

- The builder's three delay buffers ahead of ``clk_regs`` are removed, and
  the second tree's root buffer hangs on the first tree, one level down
  (the level whose median comes nearest the gated registers' median), so
  that both trees share the first tree's long top nets.
- Each SRAM's climb takes as its target the registers' median as it stands
  then, less 50 ps, since every climb loads the upper tree.
- A climb step is kept only when it brings the arrival nearer the target,
  so a long step does not overshoot it (run 16 left ``g_data[6]`` 50 ps
  below its target).

::

  register tree: clk_regs from 369.4 to 377.6 ps against 374.5 ps behind the gates, 1 levels down, 3 delay buffers removed
  sram clocks: u_data/g_data\[7\].u_data_sram/u_macro from 508.7 to 349.4 ps, 4 levels up
  sram clocks: last target 356.9 ps, 1 tree buffers removed
  cts slow: setup -9.9 ps, tns -37.4 ps, hold -33.8 ps
  cts fast: setup 267.0 ps, tns 0.0 ps, hold -45.0 ps

On a test of the same tree, global-route parasitics gave medians of 462.9 ps
for the gated registers and 494.7 ps for the ungated ones, where run 16's
ungated registers arrived up to 250 ps early. The stage inserted 649 hold
buffers (1,525 in run 16) and stopped with hold unmet at -45.0 ps, on the
path from ``scan_in[1]`` to the first flop of its chain
(``u_evict.swb_data[47]``), which it could not mend further.

The global route again converged with no overflow. On its parasitics::

  global_route slow: setup -305.9 ps, tns -97828.9 ps, hold -108.5 ps
  global_route fast: setup 68.6 ps, tns 0.0 ps, hold -104.6 ps

The two trees no longer drift apart, and the worst paths now have other
causes:

- Hold. Scan shift paths into flops behind a clock gate clone whose output
  net is long (``u_out/u_stage_gate.u_icg`` reaches ``u_out/s4_wdata[6]``
  64.2 ps after its GCLK pin at FF), and the scan inputs, whose budget
  counts from a register at 310.7 ps while the first flop of a chain sits
  at 407.9 ps.
- Setup. The write data to the east data pairs: one branch of a repaired
  ``data_write_data`` bit takes 299.4 ps in its BUFx6f and 104.7 ps of wire
  to ``g_data[6]``'s ``wd_in[5]``, where the tree stage's setup repair had
  ended at +0.2 ps on placement parasitics. The SRAM's clock arrives 91 ps
  before the launching register.

The stage's repairs on those parasitics then finished, where run 16's had
overflowed the route. Setup repair inserted 862 buffers and took the worst
slack from -305.9 to -76.8 ps (101 endpoints, still at ``g_data[6]``'s write
data). Hold repair found 1,259 endpoints (3,697 in run 16) and mended them
with 38 buffers. After the last incremental route::

  global_route_repaired slow: setup -123.3 ps, tns -8725.0 ps, hold 35.3 ps
  global_route_repaired fast: setup 194.9 ps, tns 0.0 ps, hold 4.5 ps
  global_route_repaired: cells 40994, SLVT 21.8%, cell area 5821 um2, hold buffers 2.0% of it

Hold is met at both corners, and setup misses by 123.3 ps, so the slice is
far from timing closure on global-route parasitics. The next fixes are a
tree below any gate clone whose group spreads wider than a few rows, the
scan input budgets, and the write data buffered on global-route parasitics
(or as a tree of our own along the strip).

Run 17 ran in a separate worktree whose ``sram_clocks.tcl`` differs from
the committed one in two comments only, so the committed flow gives the
same databases with other stamps.

Run 17: detailed route, GDS and the first sign-off run
------------------------------------------------------

Detailed routing of run 17's repaired global route first stopped at once:
this router rejects ``-bottom_routing_layer`` and ``-top_routing_layer``
(``DRT-0509``), so the layer range now comes from ``set_routing_layers``
alone. The ECO stage then stopped on a ``return`` outside a procedure when
it had no round to run; it now ends with ``exit``. With both fixed, the
route took 30 minutes on six threads (9.9 GB)::

  [INFO DRT-0199]   Number of violations = 11935.   (then 2147, 1459, 116, 5, 3, 3, 0)
  Total wire length = 461817 um.
  Total number of vias = 449897.
  detail_route: 0 markers
  detail_route slow: setup -81.5 ps, tns -5757.5 ps, hold 31.4 ps
  detail_route fast: setup 215.5 ps, tns 0.0 ps, hold 1.0 ps

Setup is 41.8 ps better on extracted parasitics than on the global route's
(-123.3 ps). With 326 failing endpoints the ECO stage, whose limit is 200,
ran no round, so ``12_final`` equals the routed database with fill. The GDS
and the routed views (one session a corner) were written from it.

The slice's ``signoff run`` on these files (``-D slice_dir`` naming run
17's folder, eight cores, 28 minutes) ended ``SIGNOFF FAIL`` with 18 checks
passed. Its verdict lines and failures are kept in
``runs/slice_signoff_1.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - FAIL
     - setup at SS -81.5 ps, 326 of 14,332 endpoints, TNS -5.757 ns; hold met
       (+1.0 ps at FF); shift and capture met
   * - electrical
     - FAIL
     - slew over 0.32 ns at 467 pins (SS), worst 1.088 ns into ``u_out/g_word[1].u_decode``
   * - clocks
     - FAIL
     - port register skew 90.9 ps at SS against 46.9 ps (407 of 1,138 port
       registers over), clock pin slew 154.7 ps at TT against 60 ps (20 pins)
   * - routing, drc
     - FAIL
     - the deck's corner-to-corner spacing (M2.S.6 270, M3.S.6 1,883) and V1
       enclosure by M2 (V1.M2.EN.2, 22,171) in the 84 windows it ran, and
       3,008 M3 corner spacing findings in the router's own rules, none of
       which the router reported
   * - lvs
     - FAIL
     - 7 M2 wires or vias of the database missing from the GDS (the stream
       joined short-edged path segments)
   * - rtl
     - FAIL
     - 1,756 of 5,461 registers' next states, one output (``err_tag_broken``)
       and 258 macro inputs differ from the RTL with scan_en at 0
   * - gatesim
     - FAIL
     - every run of the synthesized netlist stops at time 0 on the port
       assertion ``tail_behind_head`` in the top's RTL, under both random
       and all-ones start states
   * - structure
     - FAIL
     - two unread inputs, ``cfg_old_base[0]`` and ``cfg_old_base[1]``
   * - record
     - ERROR
     - ``runs/signoff.csv`` has no row for the slice (a release run writes it)
   * - ir, power
     - PASS
     - 0.76% static drop with ideal supplies at the M6 pins; 46.8 mW in the
       bench's power window, 36.0 mW of it in the macros
   * - placement, size, grid, design, equiv, crossings, parasitics, bench,
       corners, exceptions, constrained, sdc, macros, coverage, mutants
     - PASS
     - 54.8% utilization by the command's own count

None of the failures has been diagnosed yet. The rtl and gatesim failures
are the first to read, since the bench and equiv pass on the same RTL and
synthesized netlist.
