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
stages had not run on run 23 at that point; the next section completes it.

Run 23 completed: marker recovery, ECO, final and sign-off
---------------------------------------------------------

The two markers came back in three recovery attempts before one held:

- rerouting the marker's net alone on the kept database (above);
- a scratch session that removed the wires of every signal net within a
  micron of the markers (56 nets) and routed them again from the old guides:
  still two markers after 57 rounds, when it was stopped;
- a round inside the route stage's own session: a BUFx2 beside the pin, then
  incremental global and detailed routing, gave the same two markers twice,
  since the router keeps its own copy of the design within a session (the
  second time with the buffer legalized, the first time left off its site
  by a name match that missed the resizer's renamed buffer).

What held is the same round in a session of its own
(``flow/scripts/marker_recovery.tcl``, run by ``mk/backend.mk`` when the
route stage stops with markers), first tried in a scratch session. The
marker net had come down on M5 over the macro's pin column and dropped a
via whose M4 enclosure entered the macro, since its guide covered only
M5 there. A BUFx2 2 um outside the macro's pin edge takes the pin on a new
net, the global router routes both nets incrementally, and the detailed
router connects them::

  marker recovery: marker_buffer_0 for u_tags.g_macro\[0\].u_tag_sram/u_macro/wd_in[154] at 36.444 28.044 um
  marker recovery: 0 markers after the round
  detail_route slow: setup -62.2 ps, tns -2202.3 ps, hold 23.0 ps
  detail_route fast: setup 235.7 ps, tns 0.0 ps, hold 6.0 ps

The whole detailed route stage, first pass and recovery, ran with ``make
final-slice routed-views-slice FLOW_THREADS=6`` from the global route of
run 23 (``-o build/slc_slice/9_cts.odb``, since that tree ran at four
threads) and took 43 and 20 minutes. The ECO stage then ran its round on 146
failing endpoints::

  eco: 1 input ports without a buffer
  eco: 146 failing endpoints
  eco: 518 nets routed again
  eco: 0 markers
  eco_after slow: setup -73.3 ps, tns -1593.9 ps, hold 30.3 ps
  eco_after fast: setup 230.0 ps, tns 0.0 ps, hold 10.1 ps
  eco_after: cells 38991, SLVT 21.8%, cell area 5695 um2, hold buffers 1.7% of it

The final stage, the GDS and the three routed views (one session a corner)
followed. ``signoff run signoff/slc_slice.toml -j 5`` on that final database::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 7 pins over; worst u_data/place4630/A 0.4491 ns (at most 0.32)
  FAIL  slack        53 of 54 items passed
        fail setup/func/SS: -0.073303 ns (at least 0), u_data/stage3_select[7]$_SDFF_PP0_/QN to u_data/current_syndrome[2]$_DFF_P_/D; 83 of 14366 endpoints miss, by 1.594 ns in all
  FAIL  clocks       11 of 15 items passed
        fail port_skew/func/SS/clk_cache: 0.050456 ns (at most 0.0469), u_in.s0_wdata[104]$_DFF_P_/CLK at 0.3543, mean 0.4048; 33 of 1138 port registers over
        fail slew/func/TT: 64.359 ps (at most 60), u_data/stage3_data_forward$_SDFF_PP0_/CLK; 1 of 6017 pins over

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 20 with its ECO round
     - Run 23 with its ECO round
   * - setup at SS
     - -77.4 ps, 123 endpoints, TNS -2.013 ns
     - -73.3 ps, 83 endpoints, TNS -1.594 ns
   * - hold, SS and FF
     - met
     - met (+30.3 and +10.1 ps in the stage's report)
   * - data slew over 0.32 ns
     - 27 pins
     - 7 pins (5 at TT and FF), all in ``u_data``
   * - port register skew, SS
     - 98.7 ps, 664 of 1,138 over 46.9 ps
     - 50.5 ps, 33 of 1,138 over
   * - clock pin slew at TT, 60 ps
     - met
     - 64.4 ps at one pin
   * - cells
     - 40,554
     - 38,991

The record check of that run failed too, since ``runs/signoff.csv`` still
held run 20's figures (cell area 5,711.5 against 5,833.4 um2 and wire length
450,810 against 460,590 um, each beyond its 2%). A second whole run with
``--record`` (``-j 10``) gave the same results in every other check and
wrote run 23's figures there; its output is the excerpt in
``runs/slice_signoff_5.txt``. The other checks pass: drc, lvs,
routing, equiv, gatesim (24 runs), bench, coverage, mutants, ir and power,
with rtl open on its ``tool:`` row (1,757 registers, as before).

The own checks on the same final database::

  hold buffers 1297, 94.6 um2 of 5695.1 um2 (1.66%, at most 10.0%)
  utilization 54.5% (target 54.0 +- 3.0)
  clock clk_cache: 6029 sinks, arrivals 323.2 to 517.3 ps, skew 194.1 ps (at most 100.0)
  METRICS FAIL
  func         VSS        34.6      3.540          0.702          1.000 pass
  shift        VDD        14.9      2.583          0.513          1.000 pass
  IR_SLOTS PASS

(``make metrics-slice``, and ``scripts/ir_slots.tcl`` for the slice alone
with the variables of ``make ir-slots``; the top's half of that target needs
a final top.)

Run 23 is better than run 20 on every figure but the one clock pin, and
becomes the slice's layout on record; ``runs/slice_route.png`` is redrawn
from its final DEF. The worst setup path is the same one as in run 20,
from ``u_data/stage3_select`` through the check decoders to
``u_data/current_syndrome``. The ECO round, as in run 20, improves TNS and
the endpoint count but not the worst path (-62.2 to -73.3 ps). The worst
port register is an input register of ``u_in`` clocked 50.5 ps early, the
side that the input gates' 20 ps lead leaves exposed.

Trial: the writeback bus gate hung at the mean (not kept)
---------------------------------------------------------

The 48 registers of the writeback bus gate were the late group of run 23.
A trial tree stage added ``hang_gate_clocks u_evict.u_bus_gate.u_icg* 0
BUFx8_ASAP7_75t_L`` after the input gates, at four threads from the same
placement, and ran the global route stage::

  gate clocks: u_evict.u_bus_gate.u_icg_split1 from 457.9 to 366.8 ps, 2 levels up
  gate clocks: 16 gates, target 354.0 ps, 1 tree buffers removed
  cts slow: setup 0.2 ps, tns 0.0 ps, hold 27.3 ps
  global_route_repaired slow: setup -49.6 ps, tns -1316.8 ps, hold 33.3 ps
  global_route_repaired fast: setup 250.3 ps, tns 0.0 ps, hold 4.0 ps
  portskew slow: mean 430.7 over 144 of 1337, earliest -58.8 latest 62.1
  portskew slow histogram (20 ps bins): -60 39 -40 474 -20 651 0 25 20 25 40 119 60 4

Each clone climbed two levels, about 90 ps, to within 13 ps of the target
(the constraints' mean arrival on placement parasitics). The trials'
measure on the global route's parasitics, though, counts 144 port registers
over against 48 for run 23 at the same point, with 119 of them 40 to 60 ps
late against 5, so other registers came later; which ones was not listed.
The change is not kept.
