Top placements 17 and 18: a lower density, then the writeback buffer at the west end
===================================================================================

The placed route of top placement 14 (``runs/top_place_15.rst``) put
45,589 of its 153,757 overflow in the hub's horizontal direction. Cut lines
through that route's guides show where it comes from. The number of nets
that cross a vertical line rises from 1,093 at x = 20 um to 5,768 at
x = 215 um, just west of the register files' column, and falls to 1,618 at
the west edge of ``u_slice0`` (x = 239.5 um). Of the 4,150 nets that cross
x = 215 um and end before the slice, 2,509 belong to the writeback buffer.
The placement shows why: 6,468 of the buffer's 9,238 cells stood between
x = 200 and 230 um, most of them in the 13 um below the column and the
23 um above it, together with the memory port's logic, lane 0's channel
and part of port 0. The hub's west half held the class table and the
response return at a much lower density. Global placement packs the hub's
cells up to its target density of 0.6, and the hub's cells fill only about
40% of it, so the cells that the register files and the exit pull east end
up at 0.6 there.

Changes
-------

Top placement 17 sets the top's own target density to 0.45 in
``flow/slc_top/global_place.tcl``, in place of the 0.6 that both levels
share in ``flow/scripts/common.tcl``. Nothing else changed.

Top placement 18 keeps that density and also moves the register files:

- ``flow/slc_top/floorplan.tcl`` stands the column at the hub's west end
  (x = margin + 4 um), mirrored so that the pins face east.
- ``flow/slc_top/regions.tcl`` holds the writeback buffer's cells in a
  region beside the column: the full core height, from 3 um east of the
  column, and as wide as the buffer's cells with half their area again at
  the regions' 45% limit (27.2 um for 1,148.5 um2 of cells).

Top placement 15 had moved the column alone to the west end, and the
buffer's logic then stayed at the east end with its buses across the hub.
The region keeps the buffer next to its register files, so that only its
interfaces cross the hub.

Run
---

``make place-top global-route-placed-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed views'
``.done`` files held by ``-o``, each in a build folder of its own with the
slice views of top placement 14. Top placement 17 ran from global
placement and top placement 18 from the floorplan.

::

  regions: writeback buffer, 8603 cells, 1148.5 um2 of 3820.6 um2 rows, 27.2 um wide
  region fill: buffer, 8837 cells, 1162.0 um2 of 3820.6 um2 rows (30%)

  top placement 17
  Total         14356973       4432650           30.87%            40 / 34 / 101365
  global_route slow: setup -340.0 ps, tns -59962.2 ps, hold -25.0 ps

  top placement 18
  Total         14358808       4191026           29.19%            18 / 24 / 41648
  global_route slow: setup -122.7 ps, tns -5449.1 ps, hold -25.0 ps

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 14
     - Top placement 17
     - Top placement 18
   * - legalized, SS, ideal clocks
     - -20.7 ps, TNS -0.06 ns
     - -1.9 ps, TNS -0.002 ns
     - -63.4 ps, TNS -0.08 ns, 2 endpoints
   * - cells (SLVT)
     - 70,081 (23.0%)
     - 69,385 (23.6%)
     - 70,075 (22.4%)
   * - placed route, overflow
     - 153,757
     - 101,365
     - 41,648
   * - M2, M3, M4
     - 39,774, 15,339, 26,677
     - 20,708, 6,379, 17,381
     - 2,702, 563, 3,154
   * - M5, M6, M7
     - 8,949, 27,592, 35,426
     - 4,363, 20,123, 32,411
     - 1,929, 7,449, 25,851
   * - hub, horizontal and vertical
     - 45,589 and 13,182
     - 31,071 and 5,765
     - 23 and 2
   * - over ``u_slice0``, horizontal and vertical
     - 7,117 and 8,489
     - 8,513 and 8,229
     - 7,663 and 9,948
   * - setup at the placed route, SS
     - -521.1 ps
     - -340.0 ps
     - -122.7 ps, TNS -5.4 ns

The lower density alone took a third off the total and a third off the
hub's horizontal overflow. With the register files and the buffer at the
west end the hub no longer overflows at all, and the total fell by 73%
against top placement 14. What is left is over the first two slices and in
the north band of ``u_slice0``, mostly vertical on M7, the only vertical
layer over a slice. Of the M7 guides over ``u_slice0`` that run more than
3 um, 4,222 belong to lane 1's channel registers, 2,018 and 1,830 to those
of lanes 2 and 3, and 1,273 to the writeback chain: these are the buses
from the hub changing track on their way east.

The two endpoints that top placement 18 misses after legalization are
``u_wb_chain/hub_beat[158]`` (-63.4 ps) and ``[117]`` (-18.2 ps), the
writeback chain's last stage in the hub, fed from ``u_slice0``'s writeback
pins; the buffer that it feeds now stands at the hub's other end.

Top placement 18 is kept. What was not run here: the tree and its repairs
(``runs/top_cts_7.rst``), detailed routing, the FF corner after
legalization and any bench or sign-off check on these placements.
