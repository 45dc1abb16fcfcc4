Top placements 21 and 22: the M6 routing view in the flow, and M6 and M7 at 0.10
=================================================================================

``runs/top_grt_5.rst`` found that the global router gives M7 no capacity
across the slices' M6 strap rows while the slice's routing view obstructs
M6 there, and that a route of top placement 18 with those rows as M6
blockages of the top's own overflowed 17,952 against 41,810. The view was
written into the flow, but its placements 19 and 20 did not legalize beside
the register files' column. This record covers the fix of that and the
first placements with the view.

Placement 20's failure
----------------------

Placement 20 started the writeback buffer's region at the rows' start, the
column's 2 um halo, and its detailed placement stopped with ``DPL-0036`` on
108 cells named ``u_wbuf/u_data_low/u_macro_*`` and
``u_wbuf/u_data_high/u_macro_*``. ``runs/top_grt_5.rst`` called them repair
buffers. They are the tie cells that ``repair_tie_fanout`` gives each
constant pin of those register files (the stage inserted 78 TIELOx1 and 235
TIEHIx1), named after the macro that they feed. Their LEF class is
``CORE TIEHIGH`` or ``CORE TIELOW``, and both ``settle_cells`` and
``adopt_cells_into_regions`` move or adopt only cells of class ``CORE``. So
the tie cells stayed over the column at the pins, whose nearest rows now
belong to the buffer's region, and the nearest free row lay more than the
legalizer's 500 sites away. In placement 18 the 1 um strip between the
column's halo and the region had taken them.

Changes
-------

- ``flow/slc_top/unit_groups.tcl`` (new): ``join_unit_groups`` adds every
  free cell named after the writeback buffer, of class ``CORE``, ``CORE
  TIEHIGH`` or ``CORE TIELOW``, to the buffer's group, so that settling moves
  it into the region as it does the region's first members. Repair's
  buffers on nets that leave the unit (``is_repair_buffer``) stay free. It
  runs before each settling in ``detail_place.tcl``, ``cts.tcl`` and
  ``cts_repair.tcl``. Its first call took 210 cells in both placements.
- The routing view without the M6 strap obstructions, the M6 blockages of
  the PDN stage and the region from the rows' start, as in
  ``runs/top_grt_5.rst``.
- ``flow/slc_top/global_route.tcl``: the layer adjustment of M6 and M7 is
  0.10 in place of 0.15 (see below). The plan allows at most 0.15 on M6.
- ``mk/flow.mk``: the content stamps hash paths inside the working tree
  relative to it. Synthesis names its sources by absolute path, so a second
  working tree synthesized the same netlist again.
- ``mk/top_backend.mk``: the top's detailed route runs with
  ``TOP_DRT_THREADS`` (10), pinned in its stamp as ``FLOW_THREADS`` is in
  the other stages'.

Runs
----

Both ran from the floorplan with ``make global-route-placed-top
FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views`` and the placed
views' ``.done`` files held by ``-o``:

- Top placement 21 in the build folder of placement 20, with the slice views
  that the top's builds had read since top placement 14. Those are not run
  28's: their slow view gives an area of 21,237.791 against 21,131.438, and
  its arcs differ. Which slice run wrote them was not recorded.
- Top placement 22 in a build folder of its own, with run 28's routed views
  (``runs/slice_route_10.rst``), the slice of record.

::

  unit groups: 210 writeback buffer cells joined its group
  Total Placement Failures:          0
  Design area 176727 um^2 76% utilization.
  worst slack max 0.19
  worst slack min -26.33
  tns max 0.00

Those are placement 22's lines. Placement 21 ended at +0.26 ps setup, the
same -26.33 ps hold with ideal clocks and 176,726 um2.

Placed route
------------

Placement 21's placed route with the stage's adjustment of 0.15 overflowed
17,058, against 41,648 for placement 18:

.. list-table::
   :header-rows: 1

   * - Placed route
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - setup at SS
   * - placement 21, M6 and M7 at 0.15
     - 2,021
     - 536
     - 2,478
     - 1,436
     - 6,924
     - 3,663
     - 17,058
     - -134.1 ps
   * - placement 21, M6 and M7 at 0.10 (session of our own)
     - 1,123
     - 250
     - 1,313
     - 692
     - 2,286
     - 1,825
     - 7,489
     -
   * - placement 22, M6 and M7 at 0.10 (the stage)
     - 1,068
     - 286
     - 1,409
     - 622
     - 2,277
     - 1,755
     - 7,417
     - -174.4 ps

Most of the 17,058 lay over ``u_slice0`` (6,826 horizontal, 3,882
vertical) and in its north band (1,607). The route's gcells are 0.57 um
on a side and hold 8 or 9 tracks of M6 or M7 at a pitch of 0.064 um, so
an adjustment of 0.15 leaves 6 or 7 of them, and 0.10 leaves 7 or 8.
1,423 signals cross the centre of ``u_slice0``, and the 6,826 horizontal
overflow over its 609 gcell columns is about 11 tracks a column, with about
3 more in the north band. Over a slice M6 and M7 meet no pin and no cell.
The second row is a session of our own that ran the stage's script with
0.10 on placement 21's database. The stage then took 0.10 for placement 22.

Placement 22's remaining overflow, by the stage's table:

::

  Horizontal channel west of u_slice1          178      615
  Horizontal channel west of u_slice2          131      371
  Horizontal north band of u_slice0            362      899
  Horizontal north band of u_slice1            131      319
  Horizontal over u_slice0                    1328     2182
  Vertical   over u_slice0                    1073     1875
  Vertical   over u_slice1                     279      477

The horizontal overflow lies in two places. The first is y = 110 to
150 um: the north band of ``u_slice0`` (130.1 to 142.0 um) and the top of
the slice under it, from x = 550 um to the channel west of ``u_slice1``,
and again at x = 900 to 950 um. The second is a strip at y = 42 to 48 um
over ``u_slice0`` from x = 405 to 455 um, which the lane 1 channel's nets
fill (6,186 of the 6,918 net entries there). Both were read from the first
3,905 entries of the congestion report. Why the lane 1 bus gathers at
that height was not traced.

Timing at the placed route is 40 ps worse for placement 22 than for
placement 21 (-174.4 against -134.1 ps, TNS -9.6 against -6.7 ns). The two
differ in the slice views and the adjustment, and which of them costs the
40 ps was not separated.
