Top placements 15 and 16: the register files moved (not kept)
==============================================================

The placed routes of top placements 11 and 12 put all of the hub's
horizontal overflow between 187 um and the west edge of ``u_slice0``
(``runs/top_place_12.rst``). The floorplan stacked the three register files
(``fakeregfile_128x64``, 8.36 x 33.6 um each, obstructed on M1 to M4 over
the whole outline) in a column at the hub's east end, at x = 217.1 to
225.5 um and y = 13.0 to 117.8 um. That column stands across the hub's exit
to the slices and leaves M2 and M4 only 36 um of the 141 um core height to
pass. The guides of the repaired tree's global route (``top_cts_5``)
agree: at x = 221 um, over the column, M2 still carries 94 to 130 guides per
10 um of height and M4 48 to 112, where the column leaves no track.

Change
------

In ``flow/slc_top/floorplan.tcl`` the column moved to the hub's west end
(x = margin + 4 um), mirrored so that the pins face east into the hub.
Nothing else changed. The change was made on a branch and is not in the
repository, since the run below did not keep it.

Run
---

``make place-top global-route-placed-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views`` with the placed views'
``.done`` files held by ``-o``, from synthesis, in a build folder of its
own. The same placed route of top placement 14, the baseline, ran with the
stage's script and variables into a scratch folder, on the placement 14
database of ``top_cts_5``.

Result
------

::

  worst slack max -7.33
  worst slack min -26.95
  tns max -40.87
  Total         14359164       4653138           32.41%            66 / 48 / 180194
  global_route slow: setup -1038.4 ps, tns -119375.0 ps, hold -25.5 ps
  global_route fast: setup -158.9 ps, tns -520.7 ps, hold -52.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 14
     - Top placement 15
   * - legalized, SS, ideal clocks
     - -20.7 ps, TNS -0.06 ns
     - -7.3 ps, TNS -0.04 ns
   * - placed route, overflow
     - 153,757
     - 180,194
   * - M2, M3, M4
     - 39,774, 15,339, 26,677
     - 39,707, 25,161, 21,363
   * - M5, M6, M7
     - 8,949, 27,592, 35,426
     - 11,658, 39,830, 42,475
   * - hub, horizontal and vertical
     - 45,589 and 13,182
     - 33,185 and 16,423
   * - over ``u_slice0``, horizontal and vertical
     - 7,117 and 8,489
     - 9,646 and 8,757
   * - setup at the placed route, SS
     - -521.1 ps
     - -1,038.4 ps

The hub's horizontal overflow fell by 27%, which confirms that the column
walled off part of the exit. The total rose by 17%, though, on M3, M6 and
M7 and over ``u_slice0``, and setup at the placed route went from -521.1
to -1,038.4 ps. The worst
path runs from a slot state register of the writeback buffer to the read
address of ``u_wbuf/u_line_state`` at the west end, through four gates whose
wires take 221 to 383 ps each on detours, and the hold misses now stand at
the register files' write data. The writeback buffer's logic stays near the
writeback chain's entry at the east, so the buffer's read and write buses
now cross the hub, about 200 um, in place of the column.

The run is not kept, and the floorplan keeps the column at the east end.
What the run shows is that the hub's exit needs both its tracks and a short
path from the writeback buffer to its register files; a place for the
column that gives both was not tried.

What was not run: the tree and its repairs, detailed routing, any bench or
sign-off check on this placement. The area table of ``overflow_map.tcl``
counts gcells once in two dimensions and sums to 83,150 (placement 14) and
78,350 (placement 15) against the router's totals per layer above.

Top placement 16: the register files in a row at the east end
-------------------------------------------------------------

A second floorplan kept the register files at the hub's east end, next to
the writeback chain's entry, but in a row at the core's mid-height
(y = 54.8 to 88.4 um) from x = 217.1 um westwards, each with its pins facing
west and a 6 um channel in front of it, so that they take 34 um of the exit's
height instead of 105. The same make targets ran in the same folder::

  worst slack max -8.36
  worst slack min -25.80
  tns max -13.25
  Total         14357786       4613482           32.13%            57 / 45 / 167863
  global_route slow: setup -752.7 ps, tns -146263.4 ps, hold -25.1 ps
  global_route fast: setup -41.3 ps, tns -101.3 ps, hold -51.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 14
     - Top placement 16
   * - legalized, SS, ideal clocks
     - -20.7 ps, TNS -0.06 ns
     - -8.4 ps, TNS -0.01 ns
   * - placed route, overflow
     - 153,757
     - 167,863
   * - M2, M3, M4
     - 39,774, 15,339, 26,677
     - 36,007, 17,967, 22,179
   * - M5, M6, M7
     - 8,949, 27,592, 35,426
     - 9,521, 42,601, 39,588
   * - hub, horizontal and vertical
     - 45,589 and 13,182
     - 31,294 and 13,082
   * - over ``u_slice0``, horizontal and vertical
     - 7,117 and 8,489
     - 10,974 and 8,747
   * - north band of ``u_slice0``, horizontal
     - 586
     - 1,238
   * - setup at the placed route, SS
     - -521.1 ps
     - -752.7 ps

The hub's horizontal overflow fell by 31%, more than in placement 15, and
its vertical overflow stayed. The total still rose, by 9%, mostly on M6
over ``u_slice0`` and in its north band, where the register files' column
never stood. The worst path at the placed route runs inside the writeback
buffer (``u_wbuf/w_slot[1]`` to ``u_wbuf/w_pick[2]``). Both moves thus open
the hub's exit, and both runs lose more over the first slice than they win
in the hub; with the placer's own spread between runs unknown, the gain in
the hub is the only figure that both runs agree on. The floorplan keeps the
column, and the hub's overflow stays open.
