Top clock trees 9 and 10: the tree on top placements 21 and 22
==============================================================

The tree and global route stages ran unchanged on the two placements of
``runs/top_place_18.rst``, except that ``join_unit_groups`` runs before each
settling, and the global route takes M6 and M7 at 0.10 (0.15 for tree 7).

- Top clock tree 9 on top placement 21, with the slice views that the top's
  builds had read since top placement 14.
- Top clock tree 10 on top placement 22, with run 28's routed views.

Each ran as ``make global-route-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed views' ``.done``
files held by ``-o``, in the build folder of its placement.

Slice insertion
---------------

Run 28's views give the slice 25.3 ps more insertion at SS and 15.0 ps
more at FF than the older views. The timing ECO round of run 28 made the
input stage's clock buffers RVT and put a repeater on one SRAM clock feed
(``runs/slice_route_10.rst``):

::

  tree 9:  cts: slice view slow: clock tree path min 97.5/108.9 ps, max 199.6/222.5 ps (rise/fall), insertion 211.0 ps
  tree 9:  cts: slice view fast: clock tree path min 57.5/58.3 ps, max 117.8/120.0 ps (rise/fall), insertion 118.9 ps
  tree 10: cts: slice view slow: clock tree path min 96.2/107.7 ps, max 218.1/254.4 ps (rise/fall), insertion 236.3 ps
  tree 10: cts: slice view fast: clock tree path min 56.7/57.5 ps, max 131.9/135.9 ps (rise/fall), insertion 133.9 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Tree 9 (placement 21)
     - Tree 10 (placement 22)
   * - balanced tree, setup at SS / hold at SS / hold at FF
     - -230.6 / -129.6 / -107.7 ps
     - -230.6 / -132.2 / -122.0 ps
   * - after setup repair
     - -106.7 ps, TNS -21.4 ns
     - -159.0 ps, TNS -22.0 ns
   * - first hold repair
     - 18,319 cells, 1,335.5 um2 (8.7% of the cell area), 18.8 min
     - stopped at RSZ-0060 (``Max buffer count reached``): 9,915 cells,
       722.8 um2 (4.9%)
   * - after settling
     - -191.4 ps, hold -55.8 ps (SS), -91.2 ps (FF)
     - -210.5 ps, hold -46.4 ps (SS), -113.8 ps (FF)
   * - second round
     - 10.6 min
     - 17.3 min, its hold repair stopped at RSZ-0060 again
   * - end of the stage, SS
     - -179.2 ps (TNS -52.5 ns), hold +33.9 ps
     - -233.2 ps (TNS -60.7 ns), hold +3.3 ps
   * - end of the stage, FF
     - +95.5 ps, hold -9.3 ps
     - +87.6 ps, hold -73.4 ps
   * - cells, cell area, SLVT
     - 97,386, 15,678 um2, 19.5%
     - 95,477, 15,543 um2, 19.8%

Against tree 7 (-241.0 ps at SS with hold met at both corners, 97,615
cells), tree 9 is 62 ps better in setup and 9.7 ps short at FF. Tree 10,
with the slice of record, ends 73.4 ps short of hold at FF, because the
repair reached its buffer cap in both rounds.

The slice pins were not balanced well in either tree. At the end of the
stage ``u_slice1/clk`` stood 59.3 ps after its target in tree 10 (57.7 ps
in tree 9) and ``u_slice2/clk`` 19.9 ps after it, so the skew across the
hierarchy is over 100 ps at the slice pins alone. Its cause was not traced.

Global route of tree 9
----------------------

::

  Total         16023591       4682743           29.22%            23 / 22 / 19209
  global_route slow: setup -368.0 ps, tns -80027.9 ps, hold 11.2 ps
  global_route fast: setup -104.1 ps, tns -370.8 ps, hold -101.0 ps

By layer: M2 3,302, M3 2,078, M4 2,942, M5 2,079, M6 5,461, M7 3,347. The
tree's route overflowed 19,209, against 76,339 for tree 7. The hold repair
brought overflow into the hub (3,616 horizontal and 3,021 vertical), where
the placed route had 23. Over ``u_slice0`` it has 4,195 horizontal and
3,053 vertical. With the route's parasitics the hold at FF falls back to
-101.0 ps and setup at SS to -368.0 ps. The router's five congestion rounds
end there by the stage's setting.

Global route of tree 10
-----------------------

::

  Total         16023625       4628282           28.88%            22 / 19 / 14812
  global_route slow: setup -385.3 ps, tns -104395.2 ps, hold 1.6 ps
  global_route fast: setup -101.5 ps, tns -716.2 ps, hold -104.2 ps

By layer: M2 2,573, M3 1,231, M4 2,571, M5 1,353, M6 4,167, M7 2,917. With
the repair's cap, tree 10 put fewer cells into the hub, whose overflow is
3,694 (2,058 horizontal, 1,636 vertical) against tree 9's 6,637. Over
``u_slice0`` it has 3,157 horizontal and 2,463 vertical, and in the north
bands of ``u_slice0`` and ``u_slice1`` 1,302 and 1,010. At the slice pins
``u_slice1/clk`` stands 40.6 ps after its target and ``u_slice0/clk``
18.5 ps before it.

Trial: delay cells for the hold repair (not kept)
-------------------------------------------------

A session of our own ran the repair stage's script on tree 10's balanced
tree with the platform's HB delay cells (``HB*xp67``, barred by the
``*xp*`` pattern of ``FLOW_DONT_USE``) freed for the two hold repairs only:

::

  cts repair: hold repair took 21.4 min, 13418 cells and 1367.0 um2 added (8.9% of the cell area)
  cts settled slow: setup -371.2 ps, tns -243193.1 ps, hold -96.0 ps
  cts settled fast: setup 36.5 ps, tns 0.0 ps, hold -73.6 ps

The repair did not reach its cap, but it added more area than tree 10's
capped repair, and setup after settling fell to -371.2 ps against -210.5 ps.
The second round was not awaited, and the trial was not kept.
