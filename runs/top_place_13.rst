Top placement 13: a second setup repair after settling
======================================================

Top placement 12 ended its setup repair at -40.3 ps in the repair's own
view and at -72.8 ps once the new buffers over the slices had been settled
into the bands and legalized. The worst paths were hops from the hub to a
band repeater that settling had moved up to 170 um from where repair put it.
This run adds one change to the detailed placement stage
(``flow/slc_top/detail_place.tcl``): after the first settling and
legalization, setup is repaired again on the settled positions, and the
buffers of that second repair are settled and legalized in turn.

Run
---

``make place-top FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``
with the placed views' ``.done`` files held by ``-o``. Synthesis ran again
(its stamp names the checkout's path) and gave the same netlist, so only the
detailed placement stage and the timing report ran. The stage took about 10
minutes.

The second repair, from the stage's log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -72.834 |   -19961.5 |    -3829.5 |    165 | g_lane\[2\].u_channel/sreq_wstrb\[7\]$_DFF_P_/D
    final |      49 |     210 |       37 |      0 |     4 |    -0.0% |  -45.351 |   -16831.0 |     -307.3 |     11 | u_port2/u_request_queue/count\[1\]$_SDFFE_PN0P_/D
  settle: 1 of 1 cells moved onto rows (1 off the rows), 0 in their driver's band, 45.9 um on average, 45.9 um at most, 0 without room
  worst slack max -44.42
  worst slack min -28.97
  tns max -348.20

It removed 49 buffers, resized 210 cells (196 of them to a faster
threshold), inserted 37 buffers and left one cell to settle.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 12
     - Top placement 13
   * - after setup repair, SS (ideal clocks)
     - -72.8 ps, TNS -3.83 ns, 165 endpoints
     - -44.4 ps, TNS -0.35 ns, 20 endpoints
   * - hold, SS (ideal clocks)
     - -29.0 ps
     - -29.0 ps
   * - cells
     - 70,103 (22.8% SLVT)
     - 70,091 (23.1% SLVT)
   * - legalized half-perimeter wire length
     - 2,278,680 um
     - 2,279,326 um

The legalized top is now within the -47 ps allowed after placement. The
worst endpoints are the request queue of port 2 (six registers and two
clock gate enables, -44.4 to -25.9 ps) and slot state registers of the
writeback buffer (down to -20.7 ps); the lane 2 and 3 request registers of
top placement 12 no longer fail. The list is in the stage's
``reports/timing_func_failing.txt``.

What was not run: the FF corner, the placed route and any bench or
sign-off check on this placement. The tree stage was started on it.
