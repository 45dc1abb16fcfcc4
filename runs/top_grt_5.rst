Top global route 5: the slices' M6 strap rows as blockages of the top's own
==========================================================================

Through top placement 18 and top clock tree 7, most of the top's overflow
was vertical and over the slices. M7 is the only vertical layer there, and
it took 26,044 of the 41,810 placed-route overflow and 36,489 of the tree
route's 76,339 (``runs/top_place_17.rst``, ``runs/top_cts_7.rst``).

Diagnosis
---------

The route's congestion report of top clock tree 7 (its first 20,000
entries) was read for the vertical gcells over the slices:

- 6,260 of the 8,162 such gcells have a vertical capacity of 0, and they
  carry 12,115 of the 15,766 overflow that the entries list. The other
  gcells over a slice most often have 7 M7 tracks.
- The slices stand at y = 12.96 um, and their M6 straps lie in pairs every
  10.8 um from 3.636 um in their own frame, each pair 0.672 um tall.
  6,152 of the 6,260 capacity-free gcells overlap one of those strap rows.
  Of the other 1,902 gcells, 1,730 do not.
- The nets in those gcells are mostly the lane channels' crossing nets and
  the writeback chain, which must cross the strap rows on M7 to go north or
  south over a slice.

The slice's routing view keeps the hand-off abstract's M6 obstructions over
the strap rows. The global router already dropped most of M6 over a slice
whose M5 was obstructed in its abstract (``doc/flow.rst``, Slice routing
view). Here it gives M7 no capacity across each M6 obstruction in the same
way. An M7 wire can cross an M6 strap.

Trial route
-----------

A session of our own read placement 18's legalized database, written out as
DEF, with each of two slice abstracts. It routed it with the stage's layer
adjustments (M2 to M5 at 0.5, M6 and M7 at 0.15) and five congestion
rounds:

.. list-table::
   :header-rows: 1

   * - Slice abstract at the top
     - M6 resources
     - M7 resources
     - M6 overflow
     - M7 overflow
     - total overflow
   * - routing view as before (M6 strap rows obstructed)
     - 5,932,710
     - 5,478,497
     - 7,754
     - 26,044
     - 41,810
   * - without the M6 obstructions, with an M6 blockage of the top's own
       over each strap row of each slice
     - 6,080,283
     - 5,812,377
     - 7,286
     - 3,460
     - 17,952

The M6 supply pins stay in both abstracts, and the blockage covers the same
rectangles as the obstructions, so no top wire can land on a strap.
That session's script is not in the repository. The flow's own run of the
change follows.

Trial change (not kept in the flow)
-----------------------------------

The change was written and run in a working tree of its own:

- ``flow/slc_top/route_view.tcl`` left the M6 obstructions out of the
  routing view and wrote the strap rows to a file beside it. It stopped if
  the abstract had none, and it was seen to stop on an abstract without
  them (``route_view: no M6 obstruction in ..., the strap rows are
  expected``).
- ``flow/slc_top/pdn.tcl`` created an M6 routing blockage over each row at
  each slice instance, in the instance's orientation, after ``pdngen``. The
  supply grid had the same wires and vias on every layer as top placement
  18's, by a count of the VDD and VSS shapes of both ``3_pdn`` databases.

The flow then ran from the floorplan, in a copy of top placement 18's build,
with ``make global-route-placed-top global-route-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views``:

- The routing view changed the routability-driven global placement. Its
  routing overflow estimate fell from 3,837 to 2,090, and the placement
  area grew by 15.5% against 20.4%.
- Top placement 19: legalization stopped with ``DPL-0036 Detailed placement
  failed`` on one cell, ``u_ahb_regs/_1332_`` (BUFx12f, 18 sites). Global
  placement had left it at x = 15.8 um, in the strip between the register
  files' column and the writeback buffer's region. That strip is 19 sites
  wide from the rows' start, and the row's endcap takes 2 of them. The
  region beyond is 27.1 um wide, and the legalizer looks only 500 sites
  (27 um) either way. The run failed the same way with run 28's slice views
  and with run 23's.
- Top placement 20: the region started where the rows start, at the
  column's 2 um halo. Legalization then passed, but the stage after it
  stopped with ``DPL-0036`` on 108 cells after repair and settling, all of
  them buffers named after two of the writeback buffer's register files
  (64 ``u_wbuf/u_data_low/u_macro_*`` and 44 ``u_wbuf/u_data_high/u_macro_*``). The
  strip had held such buffers in placement 18, by our reading; that was not
  checked.

So the flow keeps the routing view with the M6 obstructions, and top
placement 18 stays the top's placement on record. The next try needs a home
for the cells that land beside the column, or a legalizer reach wider than
the region.

Correction: the 108 cells of top placement 20 were not repair buffers but
the tie cells of the two register files' constant pins, which settling
does not move (``runs/top_place_18.rst``).
