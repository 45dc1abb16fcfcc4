Top global route 4: the repaired tree on the slice routing view
===============================================================

This route ran ``make global-route-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views`` on the repaired tree of top
clock tree 3, run 5 (``9_cts.odb``), with the placed and tree databases held
by ``-o``. It is the first route of a repaired top tree. The settings are
those of the earlier routes (0.5 on M2 to M5, 0.15 on M6 and M7, five extra
rounds), and every net was routed. The stage took 19 minutes, 15:40 of them
in the router.

Result
------

::

  M2             1307884        791143           60.49%            23 /  2 / 69053
  M4             1296903        753297           58.08%            16 /  1 / 49123
  M6             4595068       1609573           35.03%            31 /  1 / 153588
  M7             4230989        801673           18.95%             1 / 16 / 72591
  Total         14355475       4990055           34.76%            73 / 49 / 413027
  [INFO GRT-0303] Global routing runtime = 00:15:40
  overflow_map: 1425 signals cross the centre of u_slice0
  global_route slow: setup -618.1 ps, tns -329545.6 ps, hold -83.2 ps
  global_route fast: setup -54.4 ps, tns -130.0 ps, hold -92.9 ps

By area (``reports/overflow_top.txt``):

.. list-table::
   :header-rows: 1

   * - Area
     - Horizontal, grt 3
     - Horizontal, grt 4
     - Vertical, grt 3
     - Vertical, grt 4
   * - hub
     - 10,144
     - 18,376
     - 14,451
     - 13,184
   * - over ``u_slice0``
     - 17,501
     - 17,636
     - 13,244
     - 14,394
   * - over ``u_slice1``
     - 6,820
     - 5,029
     - 4,566
     - 5,344
   * - over ``u_slice2`` and ``u_slice3``
     - 208
     - 29
     - 817
     - 1,017
   * - north bands
     - 4,588
     - 5,328
     - 191
     - 273
   * - south bands
     - 0
     - 0
     - 24
     - 16
   * - channels
     - 432
     - 1,000
     - 1,157
     - 868

.. list-table::
   :header-rows: 1

   * - Figure
     - Top global route 3 (placement 10, unrepaired tree)
     - Placed top 11 (no tree)
     - Top global route 4 (placement 11, repaired tree)
   * - M6 resources after adjustment
     - 2,812,356
     - 4,595,068
     - 4,595,068
   * - total overflow
     - 575,877
     - 326,333
     - 413,027
   * - M6 overflow
     - 300,224
     - 134,635
     - 153,588
   * - horizontal overflow over ``u_slice0``
     - 17,501
     - 19,848
     - 17,636
   * - horizontal overflow in the hub
     - 10,144
     - 15,110
     - 18,376
   * - cells
     - 72,598
     - 69,525
     - 83,867

The total overflow fell by 28% against top global route 3, and M6 by half,
since M6 over the slices is now the router's. Over ``u_slice0`` it is
unchanged, for the reason found in top placement 11: the repeaters of the
crossing buses stand in the north bands, and their hops crowd the band and
the upper rows over the slice (``runs/top_place_11.rst``). Against the
placed route the total rose by 86,694, of which M2 to M5 took 54,740. By
area the hub rose most (3,300 horizontal and 5,800 vertical), where the
hub's trees and the scan enable tree now route. Where the 9,941 hold buffers
stand was not counted.

Timing on the route's parasitics
--------------------------------

The worst setup endpoints are the buffer's slot state and the read
addresses of its register files (``u_wbuf/g_slot[*].inflight``,
``u_wbuf/u_line_state/u_macro/raddr_in``), at up to -618.1 ps, as in top
global route 3 (-612.3 ps), and the worst hold endpoint is a slice pin
(``u_slice2/sreq_line[18]``, -92.9 ps at FF). The report also lists 2,388
slew violations, the worst on the slot cells' ``SE`` pins of
``u_shift_clocks`` (6.3 ns); top global route 3 listed the same kind.

Clock arrivals at SS on the route's parasitics, against the repaired tree
on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Area
     - Repaired tree (median, spread)
     - Global route (median, spread)
   * - hub (13,954 registers)
     - 1,120.9 ps, 116.4 ps
     - 1,205.6 ps, 109.4 ps
   * - channel 0 (867)
     - 1,113.1 ps, 101.6 ps
     - 1,208.8 ps, 99.7 ps
   * - channel 1 (600)
     - 1,147.1 ps, 78.3 ps
     - 1,194.0 ps, 98.4 ps
   * - channel 2 (697)
     - 1,129.8 ps, 98.2 ps
     - 1,212.5 ps, 127.2 ps
   * - channel 3 (202)
     - 1,118.2 ps, 41.7 ps
     - 1,192.9 ps, 184.8 ps
   * - ``u_slice0/clk`` against its target
     - +17.5 ps
     - +42.7 ps
   * - ``u_slice1/clk``
     - +57.1 ps
     - +70.7 ps
   * - ``u_slice2/clk``
     - +44.8 ps
     - +150.8 ps
   * - ``u_slice3/clk``
     - +2.1 ps
     - +153.9 ps

The area medians stay within 20 ps of each other, and the spread over all
registers is 190 ps. As in top global route 3, the slice chains in the north
band move most between the two estimates: the two far slices arrive about
150 ps late, which costs the return paths from those slices the same.

Next steps, none of them run:

- Keep the crossing buses' repeaters out of the north band's crowd (settle
  chains into both bands, or repeat the buses in the channels), with a new
  placement.
- Balance the slice chains on global-route parasitics, or run them in the
  south band beside the trunk.
- Close the clock gate enables with the gates' earlier clock known during
  placement repair (``runs/top_cts_3.rst``).

What failed or went unchecked: the route overflows by 413,027, so its
parasitics overstate the long nets. Setup and hold fail at both corners.
Skew at FF by area, the slew violations and the scan enable's capture
timing were not examined further. Detailed routing was not part of this
run.
