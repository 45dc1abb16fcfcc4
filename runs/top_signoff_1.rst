Top sign-off 1: the first whole sign-off run of the top, on top route 1
=====================================================================

The first sign-off run on top route 1 (``runs/top_route_1.rst``) ended with
the session before its drc, lvs, routing and ir checks reported, and found
three faults of the project's own: the final database held 2,038 supply
pins on no net, the slice's master in it lacked the hand-off abstract's
obstructions, and the configuration had no ``[[allow]]`` entries and
compared the inserted scan with test_mode free. This run takes the same
routed database through the corrected final stage and the GDS, and the
whole sign-off command through every check, in func, shift and capture at
SS, TT and FF.

Changes (commit ``1fa69b2``)
----------------------------

- ``flow/slc_top/final.tcl``: every untouchable cell is released for the
  last ``global_connect`` and held again, and the stage stops if any supply
  pin stays on no net. The guard's count, run on top route 1's routed
  database (before the final stage), gives 2,038, the sign-off command's
  figure; on the final database it gives 0:

  ::

    final: 1031 held cells released for the supply connection, 0 supply pins on no net
    final: hand-off obstructions restored in the slice's abstract: M5, V5 and 11 M6 strap rows

- The same stage puts the hand-off abstract's M5 and V5 obstructions over
  the whole slice, and its M6 strap rows, back into the slice's master. The
  top was routed without them, on the routing view, with blockages of its
  own in their place (``flow/slc_top/route_view.tcl``, ``pdn.tcl``).
- ``signoff/slc_top.toml``: ``[[allow]]`` entries for the 32 lockup
  latches, the 42 AXI write outputs that the interface document fixes
  (``awaddr[5:0]``, ``awlen``, ``awsize``, ``awburst``, ``awcache``,
  ``awprot``, ``wstrb``) and the 24 inputs that it leaves unread (request
  address bits [3:0] of the four ports, ``ahb_hburst``, ``ahb_hprot`` and
  ``ahb_htrans[0]``), each list read from the database by a session of our
  own (output ports driven through buffers from tie cells, input ports with
  no load). The inserted scan is compared in functional mode:
  ``test_mode = 0`` besides ``scan_en = 0``, and the slices' ``scan_in``
  pins at the zero that the RTL ties them to.

  In the first run, equiv found 16,570 of 16,595 registers' next states
  different. The internal scan enable is ``test_mode & scan_en_captured``
  (``rtl/slc_shift_clocks.sv``), so with test_mode free every scan flop
  could take its scan input; holding scan_en alone did not hold it low. The
  earlier guess that unpowered scan enable buffers caused it (in
  ``runs/top_route_1.rst``) was wrong.

Run
---

``make build/slc_top/final.odb build/slc_top/final.gds FLOW_THREADS=5
TOP_DRT_ITERATIONS=1`` in the build folder of placement 21, with the routed
database, the slice views and the slice GDS held by ``-o``: 12 minutes for
the final stage and 2 for the GDS (263 MB, run 28's slice merged, ``No
orphan cells in the final layout``). Then ``signoff run
signoff/slc_top.toml -j 8 --record -D slice_views=<run 28's routed views>``.

Results
-------

The command ran 3 hours and ended ``SIGNOFF FAIL``: 17 checks pass, 12
fail, 5 are not applicable. The console is in ``runs/top_signoff_1.txt``
and the figures in ``runs/signoff.csv`` (the ``--record`` rows of
``slc_top``).

Pass: lock, design, structure (32 latches, 42 constant outputs and 24
unread inputs listed), bench, grid, equiv (``compared only with scan_en =
0, test_mode = 0, u_slice*/scan_in* = 0``), coverage, rtl, placement,
gatesim (24 runs), power (65.7 mW), crossings, parasitics, macros (the
slice's abstract now equal to the hand-off one), corners, mutants and
goals.

Fail, each with its figure:

- size: 48,917 cells, buffers and ties aside, against at most 42,000 (the
  pending row ``top_cells``).
- routing: the router's markers, 16,340 by the command's count (16,596 by
  the router's), in 35 of 39 items.
- drc: 2,347 violations in 17 rules in the 498 windows that the deck ran of
  the die's 2,490, most of them spacing on M4 to M7 and V4 to V6 where the
  route was left unfinished (V6 698, M4 398, M6 266, M7 232); 240,973
  markers in 24 rules that stock blocks break too are not judged.
- lvs: 480 shorts, the first between VDD, VSS and two configuration nets,
  where the route left its markers; the slice and the register files are
  traced to their pins.
- electrical: 1,125 pins over the 0.32 ns slew limit at SS (worst 0.573 ns
  at ``g_lane[2].u_channel/_851_/A``), 84 at TT and 33 at FF, and 4 drivers
  over their load in lane 3's channel (106.8 fF against 92.16 fF), in every
  mode.
- slack: 24 of 63 items. Setup at SS -469.5 ps, hold at FF -98.2 ps, hold
  in shift and capture at SS -986.3 ps (171 endpoints in shift), and output
  hold in shift -670.4 ps. Setup at SS is worst on test paths: into the
  lockup latches' D (8 endpoints) and the slices' ``scan_in`` pins (21),
  which the sign-off SDC times in func at the cache period, while the flow
  gives them the shift period (``constraints/slc_top.sdc``, Exceptions).
  Without them, by our own reading of the command's ``sta.tsv``, func setup
  at SS is -260.1 ps on 2,141 endpoints (TNS -100.3 ns) and at FF +11.1 ps.
- ir: 5.59% on VDD and 6.79% on VSS against 1.6%, both at the register
  files at the die's west end (``u_wbuf/u_data_low/u_macro`` at (9.26,
  65.52) um).
- sdc, exceptions, constrained, clocks: the timing audit at func SS had not
  finished after its 60 minutes (patience 3), so these checks could not
  run. A second run of these four alone, with patience 6, follows
  below.
- levels: ``no run of its own has judged this GDS``: the build folder of
  placement 21 holds no run of the slice. The slice's ``[[macro]]`` now
  names the report of the slice's own whole run (``report``, with the
  folder as the variable ``slice_signoff``), and ``signoff run --only
  levels -D slice_signoff=<run 28's sign-off folder>`` gives ``OPEN``:
  ``report.json says OPEN [open: listed at the block's level]``, the
  slice's rtl ``tool:`` row.

Diagnosis
---------

- The shift and capture hold misses are the ones read in the first run:
  every chain hop from a register of the AHB side (``u_ahb_regs``,
  ``u_table_sync``'s fabric half) into a hub register. In test mode both
  trees run on ``clk_slot0``; the AHB side's registers see the clock at
  about 290 ps at SS and the hub's at about 1,340 ps. The output holds of
  ``ahb_hrdata`` in shift have the same cause: the slot clock's mean
  arrival, against which the port budget counts, is the hub's. The tree
  stage now balances the AHB side's tree against the hub's in test mode
  (commit ``ef8117c``, tree 11, ``runs/top_cts_10.rst``).
- Electrical: the top had no repair on the route's parasitics; the global
  route stage now has one, as the slice's (commit ``af99f26``, tree 11).
- The test paths in func, the register files' IR drop and the sign-off
  audit's time are open (``signoff/pending``).

The slice's rtl row, tried again
--------------------------------

``signoff run signoff/slc_slice.toml --only rtl`` on run 28's databases
(217 s) gives what it gave before: ``OPEN``, with 1,756 of 5,461
registers, 258 of 1,792 macro inputs and the output ``err_tag_broken``
different from the RTL, 567 registers of the RTL and 562 of the netlist
without a partner. The ``tool:`` row stands.

Audit again with patience 6
---------------------------

``signoff run signoff/slc_top.toml -j 8 --only
sdc,exceptions,constrained,clocks -D slice_views=<run 28's routed views>``
with patience 6, on the same database, ended after 101 minutes (the
command's lines, shortened)::

  FAIL  exceptions   2 of 3 items passed, 6083 s
          fail paths: 2 of 14 exceptions match no path in any mode: set_false_path at constraints/slc_top.sdc:163 from constraints/slc_top.sdc:142, set_false_path at constraints/slc_top.sdc:164 from constraints/slc_top.sdc:142
  FAIL  clocks       14 of 27 items passed, 6085 s
          fail tree/func: clk_test: drives 5 registers with no tree between
          fail port_skew/func/SS/clk_cache: 0.048419 ns (at most 0.0469), u_port1/u_response_queue/read_pointer[0]$_SDFFE_PN1P_/CLK at 1.091, mean 1.14; 9 of 3365 port registers over
          fail slew/func/TT: 168.53 ps (at most 60), g_lane[1].u_channel/cfg_old_log2[0]$_DFF_P_/CLK; 120 of 16622 pins over
          fail port_skew/shift/SS/clk_slot0: 0.92825 ns (at most 0.5), u_ahb_regs/shadow_base[23]$_SDFFE_PN0P_/CLK at 0.3107, mean 1.239; 176 of 3549 port registers over
  FAIL  constrained  24 of 26 items passed, 6085 s
          fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
          fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  sdc          31 of 31 items passed, 6090 s

So every check of the command has now reported on this database: sdc
passes, and exceptions, constrained and clocks fail, each with a pending
row:

- The func false paths from ``scan_in`` and to ``scan_out`` match no path,
  since test_mode low deselects every scan input, and those ports then have
  no delay in func. A budget on the slot clocks in func, as ``scan_en`` has,
  in place of the false paths, is the likely fix; it changes the SDC and so
  every stage of the top, and is not written yet.
- clocks: the slot ring's 5 registers hang on ``clk_test`` with no tree; the
  port registers' skew at SS is 48.4 ps against 46.9 ps on 9 of 3,365; in
  shift and capture the port registers on ``clk_slot0`` spread 928.3 ps
  against 500 ps, the AHB side's registers again (tree 11 balances them);
  120 clock pins are over 60 ps of slew at TT, up to 168.5 ps.
