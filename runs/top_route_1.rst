Top route 1: a first detailed route of top clock tree 9
=======================================================

The issue of a first full pass asks for a top routed to GDS and a whole
sign-off run of it, however dirty. No route of the top is near zero
overflow, so this route is a first pass only: its purpose is to take the
detailed route, final and GDS stages and the sign-off command through the
top once, and to learn the router's time and memory at this size.

Input
-----

The global route of top clock tree 9 (``runs/top_cts_9.rst``), on top
placement 21, with 19,209 overflow, -368.0 ps setup at SS and -101.0 ps
hold at FF on its parasitics. That placement read the slice views that the
top's builds had read since top placement 14, not run 28's
(``runs/top_place_18.rst``). Tree 10, on run 28's views, had not finished
its global route when this route started.

Run
---

``make route-top FLOW_THREADS=5 TOP_DRT_THREADS=10 TOP_DRT_ITERATIONS=1
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed views'
``.done`` files held by ``-o``, in the build folder of placement 21.

A first start with the stage's default of 64 rounds was stopped after
26 minutes, 10% into its first round: the round was on course for about an
hour (10,862 violations at 10%, 19 GB), and 64 such rounds could not end
within the stage's five hours, after which nothing would be written. With
``TOP_DRT_ITERATIONS=1`` the router ran its rounds 0 and 1 (the option is
the last round's number) and wrote the database with the markers left:

::

  [INFO DRT-0199]   Number of violations = 46298.     (round 0, 38 min)
  [INFO DRT-0199]   Number of violations = 16596.     (round 1, 44 min)
  [INFO DRT-0267] cpu time = 12:36:36, elapsed time = 01:22:46, memory = 22298.17 (MB), peak = 24363.65 (MB)
  detail_route: 16596 markers
  detail_route slow: setup -236.6 ps, tns -99352.3 ps, hold 1.8 ps
  detail_route fast: setup 20.1 ps, tns 0.0 ps, hold -99.8 ps
  detail_route: cells 97386, SLVT 19.5%, cell area 15678 um2, hold buffers 1.8% of it
  detail_route: MISS, 16596 markers remain, see build/slc_top/11_detail_route.drc.rpt

Markers after round 1, by kind and layer:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    224      0    223      0    109      0   1312      0
  EOL                  0    332      0    109      0    215      0     90      0    250      0    205
  Metal Spacing       85    141      0    576      0    180      0    147      0    353      0    295
  Recheck              4    376      0    230      0     17      0      0      0      0      0      0
  Short                0    449     18    182      4    398     23    178     13   1922    205   1728
  eolKeepOut           0   1626      0    407      0   1092      0    557      0   1313      0   1008

M6 and M7 hold 7,074 of the 16,596 and V6 another 1,517, most of them
shorts, end-of-line keep-outs and cut spacing, where the global route overflowed over ``u_slice0``. Setup on the
routed parasitics is 131 ps better than at global route (-236.6 against
-368.0 ps), and hold at FF stays about 100 ps short.

Final stage and GDS
-------------------

``make final-top`` with the same settings and ``-o
build/slc_slice/final.gds``, whose slice layout is run 28's. Without that
``-o`` the GDS rule, which depends on the slice's GDS, started to build the
slice's whole flow in this build folder from synthesis; that make was
stopped in the slice's global placement, and the files that it had written
under ``build/slc_slice`` were not used by any later step. The final stage
found nothing to fill (``Placed 0 filler instances``), and its timing
equals the routed stage's:

::

  final slow: setup -236.6 ps, tns -99352.3 ps, hold 1.8 ps
  final fast: setup 20.1 ps, tns 0.0 ps, hold -99.8 ps
  final: cells 97386, SLVT 19.5%, cell area 15678 um2, hold buffers 1.8% of it

The GDS merge (``def2stream.py``) wrote 263 MB with four warnings, one for
each memory macro without a layout (``GDS_ALLOW_EMPTY``), and ``No orphan
cells in the final layout``. The picture ``runs/top_route.png`` comes from
``make picture-route-top``'s command on the final DEF.

Sign-off run (had not ended when this record was written)
---------------------------------------------------------

``signoff run signoff/slc_top.toml -j 10 --record -D
slice_views=<run 28's routed views>`` in the build folder of placement 21,
with run 28's slice GDS. Its results up to 44 minutes into the run, as the
command printed them (the slack items shortened to four):

::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  size         1 of 2 items passed, 75 s
          fail cells: 48917 cells (at most 42000), buffers and ties aside; 28000 planned
  PASS  design       14 of 14 items passed, 132 s
  PASS  bench        17 of 17 items passed, 191 s
  FAIL  structure    3 of 6 items passed, 200 s
          fail latch: 32 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
          fail constant_output: 42 constant outputs not listed under [[allow]] what = "constant_output": m_axi_awaddr[0], ...
          fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
  PASS  placement    4 of 4 items passed, 245 s
  FAIL  grid         6 of 7 items passed, 316 s
          fail pins: 2038 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_trunk_root/VDD, ...
  PASS  coverage     5 of 5 items passed, 326 s
  FAIL  equiv        4 of 6 items passed, 833 s
          fail registers: 16570 of 16595 registers' next states differ from the synthesised netlist: ...
          fail macros: 32 of 1482 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
          note: 32 registers of the final netlist have no partner: scan_lockup_0_0, ...
  PASS  crossings    8 of 8 items passed, 1538 s
  PASS  gatesim      24 of 24 items passed, 1790 s
  FAIL  macros       10 of 11 items passed, 2011 s
          fail lef/slc_slice: 3 differences from the LEF that the layout was made with: the obstructions on M5, the obstructions on V5, the obstructions on M6
  PASS  mutants      2 of 2 items passed, 2160 s
  FAIL  slack        39 of 63 items passed, 2624 s
          fail setup/func/SS: -0.46953 ns (at least 0), u_wb_chain/g_stage[3].beat[143]$_SDFF_PN0_/QN to scan_lockup_6_0/D; 2170 of 35890 endpoints miss, by 105.7 ns in all
          fail hold/func/FF: -0.098238 ns (at least 0), u_slice0/swb_line[33] to u_wb_chain/hub_beat[182]$_DFF_P_/D; 602 of 35664 endpoints miss, by 14.67 ns in all
          fail hold/shift/SS: -0.98633 ns (at least 0), u_ahb_regs/shadow_flat[10]$_SDFFE_PN1P_/QN to u_wbuf/u_install_queue/g_entry[0].entry[152]$_DFF_P_/SI; 171 of 37356 endpoints miss, by 151.2 ns in all
          fail output_hold/shift/SS: -0.67036 ns (at least 0), u_ahb_regs/hrdata[29]$_SDFFE_PN0P_/QN to ahb_hrdata[29]; 34 of 765 endpoints miss, by 21.66 ns in all
          (and 20 more failing slack items, in the run's report)
  PASS  corners      14 of 14 items passed, 2624 s

Diagnosis so far:

- grid: a session of our own read the final database. ``clock_trunk_root``
  is marked untouchable and its VDD pin is on no net, ``global_connect``
  warns ``ODB-0383 ... is marked do not touch and will be skipped in global
  connections`` for each held cell, and once the cells are released the
  same command connects the pin to VDD. The tree stages hold the trunk, the
  clock buffers and the muxes' delay stages (1,019 held cells, 2,038 pins).
  ``flow/slc_top/cts_repair.tcl`` now releases them for its last
  ``global_connect`` and holds them again; that stage has not run since.
- equiv: the held cells include the scan enable tree's buffers, so every
  scan flop's select would come from an unpowered buffer, which would
  explain nearly every register; that was not confirmed. The 32 slice
  ``scan_in`` pins are driven by the lockup latches, which the synthesized
  netlist does not have.
- structure: ``signoff/slc_top.toml`` has no ``[[allow]]`` entries yet for
  the lockup latches, the memory port's constant outputs or the AHB inputs
  that the interface leaves unread.
- size: the top's cell count is the known miss of the pending row
  ``top_cells``.
- slack: setup at SS misses by 469.5 ps on 2,170 endpoints and hold at FF
  by 98.2 ps on 602, as the stages' own figures said. In shift mode hold
  misses by 986.3 ps at SS, from a register of ``u_ahb_regs`` into a scan
  input of ``u_wbuf``, on 171 endpoints; those paths were not read yet.
- macros: the database holds the slice's routing view, whose abstract lacks
  the M5, V5 and M6 strap obstructions that the top's own blockages stand in
  for, and the command compares it with the hand-off abstract. The final
  stage does not yet restore those obstructions.
