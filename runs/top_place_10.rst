Top placement 10: 11.88 um bands on the routed slice views
===========================================================

This run takes the netlist of top placement 9 (the same ``1_synth.v``,
synthesized on the placed slice views) from the floorplan to the legalized
and repaired top, with two changes:

- Both bands are 44 rows (11.88 um) instead of 8.1 um, the most whole rows
  within the 12 um allowed for a channel. This is the plan's remedy for the
  M6 overflow over ``u_slice0`` (design review finding DR-11).
- Every stage from the floorplan on reads the routed slice views (slice
  route 5, run 17) through ``TOP_VIEW_DIR``, copied into the run's own build
  folder. The routed abstract is 346.734 x 117.18 um, against 353.862 x
  117.18 um for the placed one.

The stages ran with ``make place-top FLOW_THREADS=6
TOP_VIEW_DIR=build/slc_slice/routed_views``, with the placed views' ``.done``
files held by ``-o`` so that synthesis was not rebuilt from a slice
placement.

Floorplan::

  floorplan: cells 9605 um2, hub 227.93 um, core 1655.05 x 140.94 um, die 1657.21 x 143.10 um

The hub is sized from the cell area over the core height, so the taller core
gives a narrower hub (240.84 um before). The lane regions keep their 40 um of
band and now fill 29%, 19%, 22% and 6% of their rows with the repair
allowance, against 36%, 25%, 29% and 8%.

Routed views and ideal clocks
-----------------------------

The routed views count the slice's own tree in their arcs. At SS,
``srsp_data[0]`` leaves 290 ps after ``clk`` (119 ps in the placed view),
and ``sreq_valid`` needs 5 ps of setup and 89 ps of hold (152 ps and
-62 ps). With ideal clocks at the top, every path out of a slice is
therefore about 170 ps longer than in top placement 9, and hold into a slice
is 150 ps harder. The tree stage gives each slice pin the view's insertion
delay (211 ps at SS) ahead of the registers, which takes both back. The
placement figures below are not comparable with top placement 9 on these
paths.

Repeaters pulled back into the hub
----------------------------------

The first setup repair ended at -348.3 ps with 3,736 failing endpoints,
although repair itself finished with positive slack in its own view::

      final |      18 |     536 |      186 |      0 |    31 |    +0.0% |    0.010 |   -16720.0 |        0.0 |      0 | u_port1/u_response_queue/count\[2\]$_SDFFE_PN0P_/D
  settle: 784 of 784 cells moved onto rows (749 off the rows, 35 east of the hub), 449 in their driver's band, 62.5 um on average, 404.4 um at most, 0 without room
  worst slack max -348.30
  tns max -446709.50

The worst path was the response bus of lane 3, from its return register in
channel 1 to the response queues in the hub. The register's inverter drove
390 um of wire with no repeater, and the repeaters stood together at the
hub's east edge::

     1   69.6  135.2  116.8  230.4 v g_lane[3].u_channel/_495_/Y (INVx4_ASAP7_75t_R)
     1    3.7   57.6  537.8  768.2 v u_rsp_return/wire14977/Y (BUFx16f_ASAP7_75t_R)
     ...
                             -329.6   slack (VIOLATED)

Repair names a buffer after the unit of the net that it splits, so the
repeaters of the response bus carry ``u_rsp_return`` and match the hub
pattern of ``flow/slc_top/region_fill.tcl``. Settling then moved every such
repeater that stood east of the hub back into it (27 after global placement
and 35 after setup repair). The rule is meant for the hub's own logic, so
repair's buffers (``wire``, ``rebuffer``, ``split``, ``load_slew``,
``max_cap``, ``max_length`` and ``fanout`` names) are now left where repair
put them. The setup repair stage was run again on the same legalized
database with that change (``make place-top ... -o
build/slc_top/8_1_legalize.odb``). A rebuild from a clean checkout applies
the rule from global placement on, which this run did not do, so its
global placement still has the 27 repeaters moved back.

Result
------

After the fix, 206 endpoints fail and the worst is -61.7 ps. They are the
same families as in top placement 9: the forward data of lanes 2 and 3
(``sreq_wdata``, ``sreq_line``, ``sreq_set``), the response queues of ports
0 and 2 and the buffer's slot state::

  g_lane[3].u_channel/sreq_set[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  865.72  927.37  -61.66 (VIOLATED)
  g_lane[3].u_channel/sreq_wdata[127]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  865.46  917.67  -52.21 (VIOLATED)

The second repair pass that top placement 9 ran by hand on its own output
was not run here, because the global route and the tree stage came first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 9 (8.1 um bands, placed views)
     - Top placement 10, first repair
     - Top placement 10, repair with the fix
   * - Global placement, worst slack
     - -662.9 ps
     - -391.0 ps
     - (same run)
   * - Legalized, before repair
     - -762.8 ps, TNS -226.7 ns
     - -561.9 ps, TNS -583.1 ns
     - (same database)
   * - After setup repair, WNS
     - -51.3 ps (-34.2 ps after a second pass)
     - -348.3 ps
     - -61.7 ps
   * - TNS
     - -0.69 ns (-0.39 ns)
     - -446.7 ns
     - -2.08 ns
   * - Failing endpoints
     - 79 (29)
     - 3,736
     - 206
   * - Hold, ideal clocks
     - -26.3 ps
     - -26.0 ps
     - -26.0 ps
   * - Cells
     - 69,561 (21.8% SLVT)
     - 68,756 (22.0% SLVT)
     - 68,756 (22.0% SLVT)
   * - Scan chain wire
     - 73,891 um
     - 59,921 um
     - (same run)

Global route of the placed top
------------------------------

``make global-route-placed-top`` routed this database before the tree, with
ideal clocks, the same adjustments as the tree's route (0.5 on M2 to M5,
0.15 on M6 and M7) and five extra rounds. The unbuffered hub clock (1,991
pins) and scan enable (16,679 pins) were left out. The wider bands did not
cure the overflow over ``u_slice0``::

  M6             2812356       1477621           52.54%            38 /  1 / 290026
  M7             4231477        729273           17.23%             1 / 14 / 57390
  Total         12570798       4509234           35.87%            76 / 44 / 526999
  [INFO GRT-0303] Global routing runtime = 00:18:35
  overflow_map: 1424 signals cross the centre of u_slice0

By area (``placed_route/reports/overflow_top.txt``):

.. list-table::
   :header-rows: 1

   * - Area
     - Horizontal gcells
     - Horizontal overflow
     - Vertical gcells
     - Vertical overflow
   * - hub
     - 982
     - 8,025
     - 1,838
     - 11,243
   * - over ``u_slice0``
     - 4,621
     - 18,097
     - 5,233
     - 13,524
   * - over ``u_slice1``
     - 2,306
     - 6,952
     - 1,913
     - 4,734
   * - over ``u_slice2``
     - 206
     - 231
     - 505
     - 789
   * - over ``u_slice3``
     - 0
     - 0
     - 31
     - 61
   * - north bands of ``u_slice0`` to ``u_slice2``
     - 1,805
     - 4,360
     - 45
     - 182
   * - south bands
     - 0
     - 0
     - 7
     - 28
   * - channels west of ``u_slice1`` to ``u_slice3``
     - 80
     - 456
     - 428
     - 1,335

Against the tree route of top global route 2 (8.1 um bands, 15,202 over
``u_slice0`` and 280,716 on M6), the horizontal overflow over ``u_slice0``
rose to 18,097 and M6 to 290,026, on a database whose clocks and scan enable
are not yet routed.

Cause
-----

The router's own capacities show why. Each gcell is 0.57 um square, and the
congestion report gives every horizontal gcell over a slice a capacity of 3
(0 to 2 on the strap rows), against about 19 in a band, where M2, M4 and M6
are all free. Over the slice's 117.18 um that is about 600 horizontal
tracks, and the two bands add about 2 x 20.8 rows x 19, about 790. That is
about 1,390 tracks at the centre of ``u_slice0`` for 1,424 crossing
signals, before any local wiring. The plan's figure of about 1,450 M6 tracks
over a slice assumed the layer's 64 nm pitch (8.9 tracks a gcell, 7.6 after
the 0.15 adjustment), but the router starts M6 at 3,696,877 resources, 57%
of 2,236 tracks over 2,906 gcell columns. We removed, in scratch sessions of
this database, first the slice abstract's V5 and then its M6 obstructions,
and then all of the top's power shapes and vias from M5 up. M6 stayed at
3,696,877 twice and rose only to 3,811,960 without the power, so neither
the abstract nor the grid takes the missing tracks. Where the router loses
them was not found.

The bands are used unevenly as well. The north bands carry 4,360 of
horizontal overflow and the south bands none, because the slice's pins lie
in the upper 60% of its west edge and the lanes' buses converge there. The
worst row over ``u_slice0`` is 96 to 102 um (8,646 of its 18,097), where
the response buses (``return_response``), the lane buses of ``g_lane[1]``
to ``g_lane[3]`` and the writeback chain all pass.

By the router's capacities no band within the 12 um limit can carry the
crossings, so the floorplan alone cannot cure this. It needs fewer signals
across ``u_slice0`` (the lane buses at 343 to 402 each and the writeback
chain at 198 are the bulk), or the missing M6 capacity over the slice, which
is a router question first. The tree stage was therefore run on this
placement (``runs/top_cts_2.rst``).

What failed or went unchecked: the first setup repair (above) and the
global route's overflow. The second repair pass was not run. The global
placement of this run predates the settling fix. Hold was not repaired,
since the clocks are ideal. No bench or sign-off check was run, since the
netlist is unchanged.
