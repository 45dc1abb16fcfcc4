Top global route 3: the trunk and the scan enable tree, unrepaired
==================================================================

This route ran ``flow/slc_top/global_route.tcl`` by hand (six threads) on
the balanced database of top clock tree 2, run 2 (``9_cts.balanced.odb``),
because no repaired tree exists (``runs/top_cts_2.rst``). The database has
the hub trunk, the slice chains, the scan enable tree and the builder's
trees below the taps, balanced at SS on placement parasitics, with no
timing repair. The adjustments are those of the earlier routes (0.5 on M2
to M5, 0.15 on M6 and M7), with five extra rounds. Every net was routed,
since no net has more than 1,000 pins now (the scan enable's leaves drive
at most 24).

Result
------

::

  M6             2812356       1505990           53.55%            37 /  1 / 300224
  M7             4231477        762430           18.02%             1 / 15 / 63305
  Total         12569545       4673710           37.18%            76 / 47 / 575877
  [INFO GRT-0303] Global routing runtime = 00:14:11
  overflow_map: 1428 signals cross the centre of u_slice0

By area (``reports/overflow_top.txt``):

.. list-table::
   :header-rows: 1

   * - Area
     - Horizontal gcells
     - Horizontal overflow
     - Vertical gcells
     - Vertical overflow
   * - hub
     - 1,213
     - 10,144
     - 2,265
     - 14,451
   * - over ``u_slice0``
     - 4,414
     - 17,501
     - 4,980
     - 13,244
   * - over ``u_slice1``
     - 2,283
     - 6,820
     - 1,782
     - 4,566
   * - over ``u_slice2``
     - 191
     - 205
     - 495
     - 768
   * - over ``u_slice3``
     - 3
     - 3
     - 34
     - 49
   * - north bands of ``u_slice0`` to ``u_slice2``
     - 1,833
     - 4,588
     - 43
     - 191
   * - south bands
     - 0
     - 0
     - 6
     - 24
   * - channels west of ``u_slice1`` to ``u_slice3``
     - 63
     - 432
     - 395
     - 1,157

.. list-table::
   :header-rows: 1

   * - Figure
     - Top global route 2 (8.1 um bands, builder's tree)
     - Placed top 10 (11.88 um bands, no tree)
     - Top global route 3 (11.88 um bands, trunk)
   * - total overflow
     - 501,802
     - 526,999
     - 575,877
   * - M6 overflow
     - 280,716
     - 290,026
     - 300,224
   * - horizontal overflow over ``u_slice0``
     - 15,202
     - 18,097
     - 17,501
   * - vertical overflow in the hub
     - 18,083
     - 11,243
     - 14,451
   * - signals across ``u_slice0``
     - 1,379
     - 1,424
     - 1,428
   * - nets left out
     - scan enable (17,858 pins)
     - hub clock, scan enable
     - none

Over the slices the overflow is that of the placed route: the crossings
exceed the router's horizontal capacity at ``u_slice0``, as top placement
10 shows, and the north bands carry the excess while the south bands stay
empty. The 49,000 more overflow than the placed route comes mostly from the
hub (3,200 more vertical, 2,100 more horizontal), where the hub's clock
trees and the scan enable's leaves now route, which the placed route left
out.

Timing on the route's parasitics
--------------------------------

Read with ``estimate_parasitics -global_routing`` on this unrepaired tree::

  global_route slow: setup -612.3 ps, tns -607438.0 ps, hold -163.7 ps
  global_route fast: setup -35.2 ps, tns -72.5 ps, hold -183.7 ps
  global_route: cells 72598, SLVT 20.9%, cell area 13848 um2, hold buffers 0.0% of it

The worst setup endpoints are the buffer's slot state
(``u_wbuf/g_slot[*].inflight``, -612.3 ps), the return registers in the
channels (``g_lane[*].u_channel/response``), the response queues and the
writeback chain. The worst hold path is still the writeback chain's hub
stage from ``u_slice0`` (-183.7 ps at FF).

Clock arrivals at SS on the route's parasitics, against the tree stage's
placement estimate:

.. list-table::
   :header-rows: 1

   * - Area
     - After balancing (median, spread)
     - Global route (median, spread)
   * - hub (13,788 registers)
     - 1,098.9 ps, 91.1 ps
     - 1,203.4 ps, 93.8 ps
   * - channel 0 (1,033)
     - 1,095.0 ps, 137.8 ps
     - 1,198.1 ps, 137.1 ps
   * - channel 1 (600)
     - 1,115.1 ps, 76.7 ps
     - 1,182.1 ps, 58.3 ps
   * - channel 2 (697)
     - 1,110.9 ps, 106.2 ps
     - 1,193.8 ps, 159.1 ps
   * - channel 3 (202)
     - 1,101.6 ps, 42.6 ps
     - 1,170.2 ps, 248.1 ps
   * - ``u_slice0/clk`` against its target
     - +18.0 ps
     - -37.6 ps
   * - ``u_slice1/clk``
     - +54.8 ps
     - +95.4 ps
   * - ``u_slice2/clk``
     - +29.4 ps
     - +162.2 ps
   * - ``u_slice3/clk``
     - +5.0 ps
     - +121.7 ps

The target is the registers' median less the slice's insertion delay of
211 ps. The hub trunk, in the empty south band, kept its balance: the area
medians stay within 33 ps of each other. The slice chains run in the north
band, where the route detours around the overflow, and the three far
slices now arrive 95 to 162 ps late, which costs the slice-to-channel
return paths the same amount. The latest registers in channels 2 and 3
(1,305 and 1,375 ps) are lockup latches on the slice chains, which follow
them.

Next steps, none of them run:

- Run the slice chains along the south band with the trunk, or balance
  them on global-route parasitics, since their arrival against the target
  moved by up to 133 ps between the two estimates.
- Repair the tree within the stage's time (``runs/top_cts_2.rst``), with
  the slices' ``scan_in`` pins given the shift multicycle in the
  constraints.
- Bring the crossings over ``u_slice0`` within the router's capacity
  (``runs/top_place_10.rst``).

What failed or went unchecked: the route overflows (575,877), so its
parasitics overstate the long nets, and the timing above is of an
unrepaired tree. No repair followed the route. Skew at FF was not read by
area. Detailed routing was not part of this run.
