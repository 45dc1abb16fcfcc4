Slice route 14: runs 37 to 39, the way selects among the strip's leaves
=====================================================================

Runs 37 and 38 lay out the RTL of commit ``12a45b9`` on a new machine,
whose build folders were empty, from synthesis on. Both ran at commit
``ca2ca96`` with ``FLOW_THREADS=6``, side by side, each in a working tree
and a build folder of its own, and differ only in ``SLICE_WAY_SELECTS``
(``flow/slc_slice/way_selects.tcl``): ``edge`` for run 37, ``strip`` for
run 38. The strip form is run 33's placement of the way select registers
(``slice_route_12``), with the margin blocked up to the macros (``f366d84``)
and nothing else changed. Run 39 is run 38 with the margin's M4 blockage
0.1 um short of the macros again (``36efc79``).

Synthesis gives 34,803 cells and 20,274 um2 in Yosys's count, as in run 33.

Way selects at the strip's edge (run 37)
----------------------------------------

The edge form keeps each select register in the data path group, moves it
after the last global placement to the strip's south edge straight above
its pair's channel, and moves the inverters and buffers on its output into
the channel, to the centroid of the pair select's cells (about 20 um above
the die's south edge, 67 um below the register).

.. list-table:: Run 37 against run 38 (SS, own lines of each stage)
   :header-rows: 1

   * - Stage
     - Run 37 (edge)
     - Run 38 (strip)
   * - Detailed placement, ideal clocks
     - -7.18 ps, TNS -0.07 ns
     - -30.65 ps, TNS -0.21 ns
   * - Tree stage, after its repairs
     - -209.0 ps, TNS -15.9 ns
     - -31.2 ps, TNS -2.29 ns
   * - Hold at FF after the tree stage
     - +15.0 ps
     - +15.0 ps

After run 37's tree the select registers were clocked at 428 to 507 ps,
against 317 ps at the syndrome registers that they feed, so the worst path,
``stage3_select[6]`` to ``current_syndrome[13]``, missed by 168.3 ps on
placement parasitics (a probe of our own on the tree stage's database). In
run 38 the same registers are clocked at 385 to 391 ps. The SRAM clock climb
also stopped one level up for data SRAM 4 in run 37 (518.3 to 512.2 ps,
against a target of about 321 ps), while every SRAM of run 38 reached 320 to
344 ps. Run 37 was stopped after its tree stage, and the strip form is the
default again (``6f77766``).

Run 38
------

Global route, no overflow (``Total 2747695 855478 31.13% 0 / 0 / 0``)::

  global_route slow: setup -150.0 ps, tns -70695.0 ps, hold 28.2 ps
  global_route_repaired slow: setup -82.9 ps, tns -48334.3 ps, hold 29.4 ps
  global_route_repaired fast: setup 191.0 ps, tns 0.0 ps, hold 15.0 ps
  global_route_repaired: cells 42845, SLVT 23.8%, cell area 6261 um2

Run 33 stood at -90.7 ps (TNS -42.8 ns) at the same point. A fresh global
route of the repaired database in a probe of our own, with the stage's
capacity and options, gives -51.7 ps (TNS -20.5 ns) and 844 failing
endpoints. By total slack the failing endpoints are, in order: the pending
entries' line registers (``out_line_q``, 182, and ``line_q``, 161), the
pending entries' payload clock gates (61), the PLRU set clock gates (64),
the lookup's stage row clock gates (62) and the data macros' write data
(82). The worst paths start at late registers and end at clock gates or
registers clocked early: ``u_lookup/s2_use_victim`` is clocked at 442.8 ps
and its path through the data array's forwarding terms reaches the PLRU set
gates, clocked at 336.5 ps, and the pending line registers, clocked at
388.7 ps; ``u_lookup/from_w1[0]`` (425.6 ps) reaches the lookup's stage 2
row gates (340.8 ps). A clock gate stands ahead of its registers in the
tree, so each of these paths loses the 50 to 106 ps between the two clock
arrivals.

The detailed route ended its 64 rounds with 14 markers: twelve M4 spacing
markers against the margin's blockage, each at the lowest read data pin of
a data, check or tag macro (y of 1.104 to 1.152 um, the blockage's top at
1.104 um), and a spacing marker and a short at write data pin ``wd_in[39]``
of data macro 3 (``u_data/net5092``). With the blockage 0.1 um lower, as in
run 33, no M4 marker was left there. The marker recovery put a buffer at
each of the 13 pins and stopped in the router's pin access with DRT-1231 on
a pin that it had not touched
(``u_pending/g_entry[0].line_q[26]$_DFFE_PP_/SE``).

The grid script now stops the M4 blockage 0.1 um short of the macros and
keeps M2, M3 and M5 at their edge (``36efc79``). Run 38's kept database got
the same M4 blockage and a new detailed route of the 13 marker nets by
``flow/eco/run38_margin_m4.tcl``, which is not part of the flow. Its first
try stopped with DRT-1231 on the same scan enable pin as the marker
recovery; its second, with that pin's net (``net7729``) routed again too,
passed the pin access and ended its 64 rounds with two markers, both at
``wd_in[39]`` of data macro 3 (an M4 spacing marker against VDD and a short
with the macro, ``u_data/net5092``). No marker was left at the margin. The
flow's marker recovery (``flow/scripts/marker_recovery.tcl``) then ran on
that database with that report, in a session of its own.

The recovery round cleared it (a buffer at the pin) and left no marker::

  detail_route slow: setup -113.0 ps, tns -52696.1 ps, hold 24.0 ps
  detail_route fast: setup 164.3 ps, tns 0.0 ps, hold 4.9 ps
  detail_route: cells 42846, SLVT 23.8%, cell area 6262 um2

The rest of the chain then ran with ``make final-slice routed-views-slice``
in run 38's working tree. The first ECO round runs for 300 failing endpoints
at most and ran none (1,622 failing). Its stage then wrote no parasitics
beside its database, and the timing ECO round stopped for want of them; the
ECO stage now copies the routed parasitics when it runs no round
(``cf7101e``), and run 38 went on with that ``eco.tcl`` and the rest of the
flow of ``ca2ca96``. The timing ECO round::

  timing eco: SLVT round 1, 1532 cells, setup -85.8 ps at SS (1156 endpoints)
  timing eco: SLVT round 3, 230 cells, setup -85.8 ps at SS (810 endpoints)
  timing eco: skew, 2 registers moved, setup -85.8 ps at SS (786 endpoints)
  timing eco: hold repair, setup -85.8 ps at SS (786 endpoints), hold 21.7 ps at SS and 10.0 ps at FF
  final slow: setup -85.5 ps, tns -18765.4 ps, hold 21.8 ps
  final fast: setup 219.0 ps, tns 0.0 ps, hold 10.0 ps
  final: cells 42913, SLVT 29.6%, cell area 6267 um2

The useful skew step found most launchers of the failing paths behind a
clock gate (``u_lookup/from_w1[0]``, ``u_lookup/s2_fixed_way[2]``,
``u_data/current_syndrome[*]``), which it does not move, and moved two
registers. The final database, GDS and the three routed views (one corner a
session, SPEF read back) were written; the whole sign-off run on them is
``slice_signoff_7``.

Run 39
------

Run 39 is the flow of ``36efc79`` from the floorplan on, in a working tree of
its own, ``make final-slice routed-views-slice FLOW_THREADS=6``::

  cts slow: setup -32.0 ps, tns -2114.8 ps, hold 29.2 ps
  global_route slow: setup -151.3 ps, tns -70338.7 ps, hold 30.5 ps
  global_route_repaired slow: setup -97.4 ps, tns -53754.7 ps, hold 30.5 ps

Its global route has no overflow. Its detailed route ended with one marker,
a short between ``u_data/net15497`` and data macro 4 at a write data pin, and
none at the margin, so the M4 blockage of ``36efc79`` leaves the lowest pins
clean. The marker recovery stopped at once, since the short lies at no pin of its
net (``marker recovery: 1 markers, none at a macro pin``): the net passes the
macro's pin edge on M4. Run 39 stops there; the next round for such a
marker is a new detailed route of that net alone, as for run 38's margin
markers.

What the runs show
------------------

On this RTL the slice misses setup at SS by 82.9 to 97.4 ps at its global
route and by 85.5 ps after the timing ECO round, with hundreds of failing
endpoints, where the RTL of ``8d5e0c4`` (run 23) missed by 52.7 ps with a
TNS of -0.87 ns at the same stage. The misses are the new logic's control
paths from the lookup's stage 2 registers through the data array's
forwarding terms into the pending entries, the PLRU set gates and the
lookup's row gates. Their launchers arrive 50 to 106 ps after the clock
gates and registers that capture them, and sit behind clock gates
themselves, so neither the tree stage's repair nor the timing ECO round's
register moves can reach them. What is left to try is a useful skew step in
the tree stage that hangs those gates' clocks, or the launchers' own clock
gates, earlier on the tree, as the input registers' gates already are
(``hang_gate_clocks`` in ``flow/scripts/sram_clocks.tcl``), judged at the
global route.
