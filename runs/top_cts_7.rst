Top clock tree 7: the tree on top placement 18
==============================================

The tree stages and the global route ran unchanged on top placement 18
(``runs/top_place_17.rst``), which has the register files and the writeback
buffer at the hub's west end and a target density of 0.45.

Run
---

``make global-route-top FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``
with the placed views' ``.done`` files held by ``-o``, in the build folder of
top placement 18, from the tree's balancing stage::

  tree slow: setup -247.2 ps, tns -234233.4 ps, hold -126.7 ps
  cts setup slow: setup -145.9 ps, tns -38989.5 ps, hold -128.5 ps
  cts repair: hold repair took 12.1 min, 18840 cells and 1373.4 um2 added (9.0% of the cell area)
  cts settled slow: setup -259.0 ps, tns -163561.2 ps, hold -52.2 ps
  cts slow: setup -241.0 ps, tns -76485.6 ps, hold 26.3 ps
  cts fast: setup 88.9 ps, tns 0.0 ps, hold 0.4 ps
  Total         14357480       4718553           32.86%            25 / 30 / 76339
  global_route slow: setup -387.4 ps, tns -334889.1 ps, hold -106.8 ps
  global_route fast: setup -160.9 ps, tns -1375.2 ps, hold -154.4 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 5 (placement 14)
     - Top clock tree 7 (placement 18)
   * - first setup repair
     - -169.1 ps, TNS -44.5 ns
     - -145.9 ps, TNS -39.0 ns
   * - hold repair
     - 733 um2, stopped at its cap, and 11,481 cells in a second round
     - 18,840 cells, 1,373.4 um2 (9.0% of the cell area)
   * - cells settled, and setup after settling
     - 1,717; failing endpoints from 1,595 to 9,803
     - 2,529; -259.0 ps, TNS -163.6 ns
   * - end of the stage, SS and FF
     - -213.9 ps, TNS -886 ns; hold -54.7 ps at FF
     - -241.0 ps, TNS -76.5 ns; hold +26.3 ps at SS and +0.4 ps at FF
   * - cells
     - 96,128
     - 97,615 (19.6% SLVT)
   * - global route overflow
     - 282,181
     - 76,339
   * - M6 and M7
     - 56,630 on M6
     - 14,856 and 36,489
   * - hub, horizontal and vertical
     - 41,872 and 21,981
     - 6,164 and 3,264
   * - setup and hold at global route
     - -483.3 ps, hold -151.0 ps
     - -387.4 ps, TNS -334.9 ns; hold -154.4 ps at FF

The repair's own report says ``Inserted 9422 hold buffers`` (RSZ-0032),
while the stage's count of cells before and after it differs by 18,840, and
4,291 cells named ``hold`` stand in the database at the end of the stage
(2.1% of the cell area). These counts were not reconciled.

With the buffer at the west end the tree's route overflows 73% less than
tree 5's, and the stage ends with hold met at both corners and a tenth of
tree 5's TNS. The hold repair's cells (9.0% of the cell area by the stage's count,
against the top's 8% limit) bring a fifth of the overflow back
into the hub. The worst path at the end of the stage is lane 3's
configuration crossing, ``g_lane[3].u_channel/hub_new_base[4]`` to
``cfg_new_base[4]`` (-241.0 ps), a hop from the hub to channel 2.

What was not run: detailed routing, since the route still overflows; any
bench or sign-off check on this tree.
