Top clock tree 10: tree 11, the AHB side's tree balanced in test mode, and repair on the global route
===================================================================================================

The first whole sign-off run of the top (``runs/top_signoff_1.rst``)
missed hold in shift and capture by 986.3 ps at SS on every chain hop from
an AHB-side register into a hub register, and found 1,125 pins over the
slew limit. Tree 11 takes placement 22 (run 28's slice views,
``runs/top_place_18.rst``) through the tree stage with the AHB side's tree
balanced in test mode, the tree repair stage with the supply connection of
the held cells, and a global route with repairs on its parasitics.

Changes
-------

- ``flow/slc_top/cts.tcl`` (commit ``ef8117c``), after the slices' delay
  stages: with test_mode held high, the fabric mux's slot 0 input gets a
  BUFx12 of its own (the mux released for the move and held again), and
  BUFx12 stages on it until the median clock arrival of the clk_fabric
  registers meets the median of all registers, the hub's. Func timing does
  not pass through that input, since test_mode low deselects it.
- ``flow/slc_top/cts_repair.tcl`` (commit ``72b2d09``): the held cells are
  released for the last ``global_connect``.
- ``flow/slc_top/global_route.tcl`` (commit ``af99f26``): after the route and
  its overflow map, ``repair_design -slew_margin 20 -cap_margin 10`` and a
  setup repair bounded at 300 iterations, each legalized in the router's
  incremental mode, as in the slice's global route stage.

A trial of the balancing section alone on tree 10's balanced database
(before the stage ran) gave 37 stages and 1,054.9 ps against 1,071.5 ps.

Run
---

In a second working tree at commit ``af99f26`` (``ef8117c`` for the tree
stage, whose file is the same), ``make build/slc_top/11_detail_route.odb
FLOW_THREADS=5 TOP_DRT_ITERATIONS=1
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed database and
the slice's files held by ``-o``. The tree stage took 62 minutes and the
repair stage 50. The make that started the global route was stopped by
hand after the stage's first 49 minutes, in its repair, with its
``timeout 100m`` wrapper, so that the time-out could not end it: the
openroad session went on alone and the detailed route was started from its
database by a second make.

Tree stage (the stage's own lines)::

  cts: slice view slow: clock tree path min 96.2/107.7 ps, max 218.1/254.4 ps (rise/fall), insertion 236.3 ps
  cts: u_fabric_clock_mux_test 23 delay stages, 726.6 ps against 1071.5 ps
  cts: u_fabric_clock_mux_test 37 delay stages, 1054.9 ps against 1071.5 ps
  cts: u_fabric_clock_mux_test 38 delay stages, 1078.3 ps against 1071.5 ps
  cts: test mode: AHB side register median from 187.3 to 1078.3 ps (296 registers), 38 delay stages, hub register median 1071.5 ps
  cts balanced: all       16320 registers, clock arrival 1036.9 / 1136.3 / 1201.6 ps (min / median / max), spread 164.8 ps
  cts balanced: u_slice0/clk at 912.1 ps, target 900.1 ps, +12.1 ps
  cts balanced: u_slice1/clk at 959.4 ps, target 900.1 ps, +59.3 ps
  cts balanced: u_slice2/clk at 920.1 ps, target 900.1 ps, +20.0 ps
  cts balanced: u_slice3/clk at 895.3 ps, target 900.1 ps, -4.7 ps

The func tree is tree 10's: the same registers' spread, the same slice pins
(u_slice1 still 59.3 ps late, since its last delay stage overshoots), and
the AHB side's registers now meet the hub's median within 6.8 ps in test
mode, where they stood about 880 ps before it at SS.

Repair stage::

  cts setup slow: setup -159.0 ps, tns -21990.2 ps, hold -118.9 ps
  cts repair: hold repair stopped: RSZ-0060
  cts repair: hold repair took 12.1 min, 9920 cells and 723.2 um2 added (4.9% of the cell area)
  cts settled slow: setup -210.5 ps, tns -136761.9 ps, hold -46.4 ps
  cts repair: second hold repair stopped: RSZ-0060
  cts repair: 1071 held cells connected to the supply
  cts slow: setup -233.2 ps, tns -60792.3 ps, hold 3.3 ps
  cts fast: setup 87.6 ps, tns 0.0 ps, hold -73.7 ps

As in tree 10, both hold repairs stop at the buffer cap, and hold at FF
stays 73.7 ps short.

Global route, before its repairs::

  Total         16023630       4629444           28.89%            21 / 19 / 14804
  global_route before repair slow: setup -422.9 ps, tns -108562.5 ps, hold -2.7 ps
  global_route before repair fast: setup -151.2 ps, tns -922.9 ps, hold -108.1 ps

The repairs on the route's parasitics (the stage's lines)::

  [INFO RSZ-0034] Found 700 slew violations.
  [INFO RSZ-0039] Resized 177 instances.
  [INFO RSZ-0038] Inserted 1050 buffers in 585 nets.
  settle: 440 of 440 cells moved onto rows (440 off the rows), 164 in their driver's band, 43.0 um on average, 147.7 um at most, 0 without room
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [INFO RSZ-0094] Found 3904 endpoints with setup violations.

``repair_design`` took about 100 minutes on the route's parasitics (from
about 26 minutes into the stage to about 2 h 7 min), one thread busy, where
the whole route had taken 23 minutes; the setup repair that follows it had
run for about 40 minutes, without a progress line yet, when this record was
written, 2 h 46 min into the stage, so the stage's figures after repair,
its detailed route and its final database are not known. This step's time
is itself a finding: on the top, a repair on global route parasitics costs
more than the route, and the setup repair's iteration bound did not bound
its time here either.
