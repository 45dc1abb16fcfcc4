Top placement 14: a tie cell for each load
==========================================

The first tree on top placement 13 (``runs/top_cts_4.rst``) showed a
TIELOx1 at x = 885 um that drove 54 pins in the hub through 241 fF of
wire, which gave its loads up to 13.3 ns of slew and carried that slew into
live paths. The detailed placement stage
(``flow/slc_top/detail_place.tcl``) now starts with ``repair_tie_fanout``
for TIELOx1 and TIEHIx1, which gives every load a tie cell of its own beside
it, as the slice's tree stage does. Nothing else changed.

Run
---

``make place-top cts-top FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``
with the placed views' ``.done`` files held by ``-o``. Only the detailed
placement stage, the timing report and the tree stages ran again::

  [INFO RSZ-0042] Inserted 78 tie TIELOx1_ASAP7_75t_L instances.
  [INFO RSZ-0042] Inserted 235 tie TIEHIx1_ASAP7_75t_L instances.
      final |      26 |    1056 |      168 |      0 |    23 |    +0.0% |   -5.008 |   -16720.0 |       -5.0 |      1 | u_wb_chain/g_stage\[1\].beat\[154\]$_DFF_P_/D
      final |      47 |     206 |       32 |      0 |     0 |    -0.0% |   -5.115 |   -16720.0 |       -5.1 |      1 | u_wb_chain/g_stage\[1\].beat\[154\]$_DFF_P_/D
  worst slack max -20.65
  worst slack min -28.97
  tns max -56.82

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 13
     - Top placement 14
   * - first setup repair, in its own view
     - -40.3 ps, 17 endpoints
     - -5.0 ps, 1 endpoint
   * - legalized, SS (ideal clocks)
     - -44.4 ps, TNS -0.35 ns, 20 endpoints
     - -20.7 ps, TNS -0.06 ns, 10 endpoints
   * - hold, SS (ideal clocks)
     - -29.0 ps
     - -29.0 ps
   * - cells
     - 70,091 (23.1% SLVT)
     - 70,081 (23.0% SLVT)

The request queue of port 2, which fed from the tie net, no longer fails.
The ten endpoints left are slot state registers of the writeback buffer, the
address of one of its register files and one register of the writeback
chain, at -20.7 ps at worst, as in top placement 13.

What was not run: the FF corner, the placed route and any bench or
sign-off check on this placement.
