Top global route 2: the tree database on the legalized top
===========================================================

This route ran ``flow/slc_top/global_route.tcl`` on the tree database of top
clock tree 1, run 6 (``9_cts.tree.odb``: the legalized top of top placement
8 with its clock gates split and the trees built, before the register file
and slice balancing and before any timing repair). Signals use M2 to M7
with adjustments of 0.5 on M2 to M5 and 0.15 on M6 and M7, on four threads,
with five extra rounds.

The first attempt stopped in the fourth extra round::

  [WARNING GRT-0281] Net scan_enable has a large fanout of 17858 terminals.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1773, 32) usage=65535 limit=3300

The scan enable reaches every scan flop without a buffer, because case
analysis holds ``test_mode`` at 0 in func, so the net is constant and
placement repair leaves it alone. The stage now routes with
``-skip_large_fanout_nets 1000`` and names what it leaves out::

  global_route: scan_enable with 17858 pins is left out of the route
  [INFO GRT-0280] Skipping net scan_enable with 17858 terminals.

Result
------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1120085        764236           68.23%            21 /  2 / 71107
  M3             1435603        582731           40.59%             2 / 18 / 29696
  M4             1116925        726503           65.04%            12 /  1 / 52513
  M5             1066681        323633           30.34%             2 / 10 / 19240
  M6             2643237       1564281           59.18%            29 /  1 / 280716
  M7             4126066        787424           19.08%             1 / 12 / 48530
  Total         11508597       4748808           41.26%            67 / 44 / 501802
  [INFO GRT-0303] Global routing runtime = 00:17:08

By area of the strip (``reports/overflow_top.txt``). Over a slice M6 is the
only horizontal layer, so the horizontal overflow there is M6's, and the
vertical is M7's:

.. list-table::
   :header-rows: 1

   * - Area
     - Horizontal gcells
     - Horizontal overflow
     - Vertical gcells
     - Vertical overflow
   * - hub
     - 1,052
     - 9,524
     - 2,901
     - 18,083
   * - over ``u_slice0``
     - 5,474
     - 15,202
     - 4,251
     - 10,065
   * - over ``u_slice1``
     - 2,116
     - 4,937
     - 1,949
     - 4,276
   * - over ``u_slice2``
     - 38
     - 46
     - 479
     - 759
   * - over ``u_slice3``
     - 2
     - 2
     - 39
     - 63
   * - north and south bands of ``u_slice0``
     - 901
     - 1,778
     - 11
     - 27
   * - north and south bands of ``u_slice1``
     - 374
     - 500
     - 12
     - 29
   * - channels west of ``u_slice1`` to ``u_slice3``
     - 32
     - 120
     - 358
     - 586

Crossing signals
----------------

On the current netlist, 1,379 signals cross the centre of ``u_slice0``,
1,014 that of ``u_slice1`` and 633 that of ``u_slice2`` (1,360, 999 and 623
on the placed database before the tree). The first route counted 1,789 over
``u_slice0`` on an unlegalized placement whose clocks and scan enable were
still single nets. By driving unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
   * - lane 1 (``g_lane[1].u_channel``)
     - 371
     -
     -
   * - lane 2
     - 365
     - 370
     -
   * - lane 3 (with the nets into ``u_slice3``'s pins)
     - 365
     - 366
     - 399
   * - writeback chain (``u_wb_chain``)
     - 195
     - 200
     - 197
   * - top-level repeater chains (class table bits to the lanes)
     - 57
     - 57
     - 22
   * - clocks
     - 24
     - 19
     - 13
   * - scan chain, ``test_mode``
     - 2
     - 2
     - 2

The nets named in the congested horizontal gcells over ``u_slice0`` are, by
kind, 2,644 nets of lanes 1 to 3 (repeaters split each signal into several
nets), 467 of the writeback chain, 309 of the scan chains, 268 top-level
repeater nets, 121 of the lane switches and 104 clock nets. The overflow
over the slices therefore comes from the lane buses and the writeback
chain, as the plan counted, with the scan chains' hops back across the
strip and the clock trunks on top.

Track count
-----------

These figures are our own arithmetic from the kit's pitches and the grids,
not a tool's output. Over a 117.18 um slice M6 has 1,831 tracks at 64 nm.
The slice's strap pairs every 10.8 um take about 128 of them, and the 0.15
adjustment leaves about 1,448. The two 8.1 um bands add about 215 M6 tracks
and, at half use, 169 on M4 and 225 on M2, which is about 2,060 horizontal
tracks at the centre of ``u_slice0`` against 1,379 crossing signals. On
count alone the crossings fit. The overflow comes where the buses fan in and
out of the channels and bands, and the 15,202 horizontal overflow over
``u_slice0`` spread over its 620 gcell columns is a deficit of about 25
tracks a column.

Band change
-----------

The plan's remedy is bands of 12 um. In ``flow/slc_top/floorplan.tcl`` it is
one line, ``set band 8.1`` to ``set band 11.88`` (44 rows, within the 12 um
limit on channels), which raises the core by 7.56 um. At the pitches above
it adds about 100 M6 tracks, 79 on M4 and 105 on M2 beside every slice,
about 280 horizontal tracks in all, which is ten times the average deficit
over ``u_slice0``. It does nothing for the vertical overflow over the slices
(M7, 10,065 over ``u_slice0``) or for the hub (27,607). A copy of the
committed floorplan with this line and the netlist of top placement 8 is
ready under ``build/topcts/band12``, but the trial (floorplan to
legalization and a global route) was not run for lack of time, so the
effect of the bands is not verified.

Timing on the route's parasitics
--------------------------------

Read with ``estimate_parasitics -global_routing`` on this unbalanced,
unrepaired tree, so it shows the tree's state and not a closing figure::

  global_route slow: setup -1599.5 ps, tns -3321659.7 ps, hold -1662.0 ps
  global_route fast: setup -1498.3 ps, tns -1234193.6 ps, hold -1742.1 ps
  global_route: cells 70241, SLVT 22.5%, cell area 13509 um2, hold buffers 0.0% of it

The clock latency of ``clk_cache`` runs from 324 ps (the lockup latches) to
2,196 ps (``u_slice3/clk``), and the worst setup path starts at
``u_slice1``, whose pin was not yet balanced.

What failed or went unchecked: the route overflows (501,802), the scan
enable is not routed, the band trial was not run, and no repair followed
the route. ``overflow_map.tcl`` first counted most nets of the congested
gcells as not found, because it read the router's escaped net names as a
Tcl list. That was fixed and the map was run again on the same route and
report (the table above).
