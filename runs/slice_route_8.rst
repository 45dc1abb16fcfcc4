Slice route 8: the tree's register join, SRAM feeds and gate taps
=================================================================

Run 20 (``slice_route_7``) failed sign-off's port register skew at SS with
662 of 1,138 port registers more than 46.9 ps from the mean clock arrival.
On the routed database the spread was already at the inputs of the main
tree's leaf buffers (338 to 445 ps), and the ungated registers of the second
tree (``clk_regs``) averaged 391 ps against 475 ps for the gated ones. The
tree stage was taken apart on global-route parasitics, which earlier runs
found within about 20 ps of the routed result, from run 16's legalized
database.

Causes
------

- ``balance_register_tree`` in ``flow/scripts/sram_clocks.tcl`` decided
  which registers are gated by looking up the timer's instance names among
  database names. The database keeps a backslash before each bracket and
  the timer does not, so nearly every register in an array counted as
  ungated, and ``clk_regs`` was joined one level too high: the ungated
  registers came about 50 ps early. The lookup now converts the timer's
  instance to the database's.
- Each SRAM's clock buffer climbed the tree and stayed at the SRAM pin, so
  up to 194 um of wire along the macro row hung on the level-1 and level-2
  nets. The registers below ``clkbuf_1_1_0_clk`` averaged 481 ps against
  421 ps below ``clkbuf_1_0_0_clk``. The BUFx8 now stays at the pin, fed by
  a BUFx12 that climbs and stands beside the tree buffer that it taps, so
  the long wire is on a net of its own.
- Three of the input gates' buffers hung about 50 um of wire each on the
  net of ``clkbuf_2_3_0_clk`` and made its 2,000 registers 7 ps late. Those
  buffers now also stand beside the tree buffer that they tap.

The builder's own H-tree was balanced: stopped right after the builder, its
level-4 inputs lay within 291.7 to 300.5 ps on global-route parasitics, so
none of its options changed.

Trials
------

Each trial ran the stage's clock steps from run 16's legalized database and
was measured after a global route of 50 rounds (``estimate_parasitics
-global_routing``). "Over" counts port registers more than 46.9 ps from the
mean of all register clock pins; the mean from the constraints' own measure
(``mean_clock_arrival``) lay 26 to 29 ps lower in every trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Over (of 1,337)
     - Worst early / late
     - Register arrivals, min / median / max
   * - base
     - none
     - 855
     - -95.4 / +63.2 ps
     - 354.6 / 456.9 / 531.4 ps
   * - t1
     - register join by database names
     - 384
     - -67.6 / +63.3 ps
     - 388.0 / 454.6 / 534.5 ps
   * - t2
     - t1 and SRAM feed buffers at the tap
     - 129
     - -68.2 / +53.9 ps
     - 363.6 / 430.5 / 485.8 ps
   * - t3
     - t2 and input gate buffers at the tap
     - 48
     - -57.3 / +57.4 ps
     - 372.2 / 430.9 / 486.9 ps
   * - t4
     - t2 and each last-level branch buffer at the centre of its leaves
     - 48
     - -63.5 / +55.4 ps
     - 372.2 / 435.2 / 491.0 ps

t4 was dropped: the longer inputs loaded the level-3 nets, and the 90th
percentile arrival was 20 ps later than in t3. t3 is the change. Of its 48
registers over, 39 belong to three input gates that arrive 56 ps before
the register mean (27 ps before the constraints' mean), and nine are
ungated registers at the east end, fed through a 155 um wire, at +57 ps.
The SRAM clock pins stand 30 to 61 ps before the register median (4 to
93 ps in the base trial).

The whole tree stage with t3 ran once (at four threads, 35 minutes)::

  register tree: clk_regs from 281.4 to 363.9 ps against 370.1 ps behind the gates, 2 levels down, 3 delay buffers removed
  cts slow: setup 0.1 ps, tns 0.0 ps, hold 31.3 ps
  cts fast: setup 217.8 ps, tns 0.0 ps, hold 15.0 ps
  cts: cells 38059, SLVT 20.8%, cell area 5531 um2, hold buffers 1.5% of it

What was not measured at the tree: arrivals at TT and FF, and clock-pin
slew at TT, where sign-off holds it to 60 ps. On global-route parasitics
at SS the largest clock gate input slew rose from 51.0 to 73.8 ps.

Run 23: routing the new tree
----------------------------

The tree database of that whole-stage run was routed with the committed
stages (``make -o build/slc_slice/9_cts.odb final-slice`` at six threads, in
a build folder of its own, since the tree itself ran at four). The global
route stage took 26 minutes::

  Total          2674861        772318           28.87%             0 /  0 /  0
  global_route slow: setup -150.1 ps, tns -29500.5 ps, hold 20.4 ps
  global_route_repaired slow: setup -52.7 ps, tns -865.9 ps, hold 20.4 ps
  global_route_repaired fast: setup 261.9 ps, tns 0.0 ps, hold 12.7 ps
  global_route_repaired: cells 38957, SLVT 21.7%, cell area 5689 um2, hold buffers 1.7% of it

On that stage's database, measured as in the trials, 48 of 1,337 port
registers lie more than 46.9 ps from the register mean (-58.0 to +62.3 ps),
as at the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23
   * - fresh route of the tree, SS
     - -142.8 ps
     - -150.1 ps, TNS -29.5 ns
   * - after the stage's repairs, SS
     - -52.1 ps, TNS -2.28 ns
     - -52.7 ps, TNS -0.87 ns
   * - hold after the stage, SS and FF
     - +30.1 and -0.8 ps
     - +20.4 and +12.7 ps
   * - cells
     - 40,537
     - 38,957
   * - port registers over 46.9 ps (global-route parasitics)
     - 855 (base trial, same tree)
     - 48

The detailed route stopped with two markers after 64 rounds, both at one
write-data pin of the first tag SRAM, where the pin meets the macro's edge::

  violation type: Metal Spacing
  	srcs: net:u_tags.macro_wdata\[410\] net:VSS
  	bbox = (34.3480, 28.0320) - (34.4050, 28.0560) on Layer M4
  violation type: Short
  	srcs: net:u_tags.macro_wdata\[410\] inst:u_tags.g_macro\[0\].u_tag_sram/u_macro
  	bbox = (34.4050, 28.0320) - (34.4080, 28.0560) on Layer M4

The router's count fell 11,199, 2,281, 1,535, 149, 60, 27 and then stayed
at two. A scratch session destroyed that net's wires on the kept database
and ran the router again; the two markers came back, and the session was
stopped. Run 20 had routed the same pin clean.

A scratch session extracted the database that the stage kept with its two
markers and measured it as in the trials::

  routed_markers slow: setup -62.2 ps, tns -2202.3 ps, hold 23.0 ps
  routed_markers fast: setup 235.7 ps, tns 0.0 ps, hold 6.0 ps
  portskew slow: mean 433.1 over 102 of 1337, earliest -54.5 latest 86.3

Run 20 read -66.8 ps (TNS -3.45 ns) and -5.3 ps of FF hold at the same
point, and the same measure counted 934 of 1,337 port registers over on its
final database. Of the 102 over in run 23, 48 are the registers of the
writeback bus gate (late), 39 those of three input gates (early) and nine
ungated registers on two leaves of the register tree. The routed database
also has 65 pins over the 0.32 ns slew limit, all in ``u_data`` (0.45 ns at
worst), against 27 in run 20 after its ECO round. The ECO, final and sign-off
stages did not run on run 23, so run 20 stays the slice's layout on record.
Its stamps no longer match the committed tree stage, which a later run of
``make route-slice`` will therefore rebuild.
