Slice placement 3: synthesis don't-use list in every stage
==========================================================

Run 2 was found to hold 576 ``HB3xp67`` cells, all from ``buffer_ports``, and
a few ``x1p5`` gates from repair. The platform bars ``*xp*`` and ``*x1p*``
cells to ease congestion, and synthesis kept to that list, but our OpenROAD
stages never applied it. Every stage now reads the list from ``mk/flow.mk``
(``FLOW_DONT_USE``) and sets it with ``set_dont_use`` before the constraints.
Floorplan, RTL and every other setting are those of run 2.

Tool lines::

      final |       8 |    2321 |       72 |     19 |    94 |    +0.1% | -248.331 |   -59965.0 |  -456185.8 |   2766 | u_lookup/s2_err_payload\[26\]$_DFF_P_/D
  wns max -261.36
  cells 35072, SLVT 10161 (29.0%)

The port buffers are now ``BUFx2`` and larger, and no barred cell is left.
Repair, without the small gates, swapped more cells to SLVT, which rose from
27.4% to 29.0%, still under the 35% cap. The failing paths are the RTL paths
of run 1, and the worst endpoint is again the tag error payload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS, ideal clocks
     - -261 ps
     - -261 ps
   * - TNS
     - -508 ns
     - -467 ns
   * - Barred cells
     - 591
     - 0
   * - Cells after repair
     - 34,707
     - 35,072
   * - SLVT share after repair
     - 27.4%
     - 29.0%

Not run: the global route for overflow (run 2 measured 82,660 with the same
floorplan), hold with a clock tree, detailed routing, the fast corner.
