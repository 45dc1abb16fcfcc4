Top clock tree 12: lane 3's forward registers clocked late (trial)
==================================================================

A trial of the top's tree stage on the placement of ``top_place_19`` (lane 3's
forward registers beside slice 3), with those registers on a tap of their
own clocked 230 ps after the other taps, to see whether the late clock moves
the miss of lane 3's hop from the hub onto the short hop to the slice pins,
as ``top_place_19`` suggested. It is not a layout of record.

Run
---

In the working tree of ``top_place_19`` at commit ``7c9acae``: ``make
build/slc_top/9_cts.odb FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views29
TOP_FORWARD_CHANNEL=own TOP_FORWARD_SKEW_PS=230``, with the top's detailed
placement and the slice's views, chains and placed databases held by ``-o``.
The slice views are run 29's routed views with SPEF (insertion 520.9 ps at
SS). The figures below are the tree stage's own lines and a probe of its
balanced database (``9_1_cts_balance.odb``, both corners loaded, placement
parasitics, SS), which is the database before the setup and hold repair.

Tree stage
----------

::

  cts: hub clock tap forward3 with 57 sinks
  cts: tap forward3 register median 1215.6 ps after 10 delay stages, target 1226.0 ps
  cts: register median from 996.3 to 1438.2 ps, 19 delay stages, latest slice needs 1432.4 ps
  cts balanced: channel 3   449 registers, clock arrival 1087.7 / 1629.0 / 1675.5 ps (min / median / max), spread 587.8 ps
  cts balanced: hub       13872 registers, clock arrival 1401.0 / 1448.2 / 1476.0 ps (min / median / max), spread 74.9 ps
  cts balanced: u_slice3/clk at 911.5 ps, target 927.4 ps, -15.9 ps

The late tap came out 181 ps after the hub's median rather than 230, since
the hub root's delay stages that followed moved every tap but the tap's own
target was set before them.

Balanced tree, against ``top_cts_11``
-------------------------------------

2,795 endpoints fail (``top_cts_11``: 2,287).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``top_cts_11`` (reach)
     - this trial (own, late tap)
   * - slice 3 ``sreq_line``
     - -307.1 ps
     - -62.1 ps
   * - slice 3 ``cfg_new_log2``
     - -346.6 ps
     - -85.0 ps
   * - slice 3 ``cfg_clear_broken``
     - -265.6 ps
     - -364.3 ps
   * - slice 3 ``rst_n``
     - -197.8 ps
     - -197.5 ps
   * - lane 3 channel ``sreq_line``, ``sreq_wdata`` (hop from the hub)
     - -72.5, -69.1 ps
     - -106.7, -113.4 ps
   * - ``u_port`` (1,478 in this trial)
     - -228.1 ps
     - -257.1 ps

- The late clock helped the slice inputs whose paths in the slice are short
  (``sreq_line`` by 245 ps), and hurt ``cfg_clear_broken``, whose path in the
  slice has the least room of any input (its timing view gives a setup of
  115.5 ps at the pin): launched at 1,629 ps, its 332 ps to the pin miss by
  364 ps. A late group must therefore leave out the inputs with long paths in
  the slice (``cfg_clear_broken``, ``rst_n``).
- The hop from the hub to lane 3's forward registers still misses by about
  110 ps with 181 ps of the 230 planned.
- ``u_port``'s misses are not lane 3's forward path. The worst runs from lane
  3's return register ``response[136]``, which stands in channel 1, through
  nine repeaters (about 350 um) into the response return and port 1's queue
  to a clock gate's enable: about 1,000 ps of data path for a 938 ps cycle.
  The return hop from channel 1 into the hub's logic misses in both trials.

Repair stage
------------

The setup repair of ``9_cts`` ended after 9.4 minutes, below its iteration
bound and without the assertion of ``top_cts_11``::

  cts setup slow: setup -220.7 ps, tns -35272.8 ps, hold -154.1 ps
  cts setup fast: setup 56.7 ps, tns 0.0 ps, hold -136.0 ps
  cts repair: hold repair took 15.7 min, 9965 cells and 726.4 um2 added (4.9% of the cell area)

The second round of the repair, the test-hold stages and everything after
them were still running when that session ended, and the stage was not run
again.

Lane loops with and without derates
-----------------------------------

A lane's four hops form a loop through the lane's registers: the hub's
switch register to the forward register (a), the forward register to the
slice's input (b), the slice's output to the return register (c) and the
return register into the hub (d). A clock offset on any register moves slack
from one hop of the loop to the next, so only the sum of the four slacks
says whether a lane can close by clock skew. A probe of the balanced tree
(``9_1_cts_balance.odb``, both corners loaded, placement parasitics, SS)
took the worst slack of each hop, first with the SDC's 5% derates and then
with every derate set to 1.0. Hop (b) is taken on ``sreq_line``, and
``cfg_clear_broken`` is shown beside it.

.. list-table:: Worst slack (ps) at SS, derated / without derates
   :header-rows: 1

   * - Lane
     - (a) hub to forward
     - (b) ``sreq_line``
     - ``cfg_clear_broken``
     - (c) slice to return
     - (d) return into hub
   * - 0
     - 607.7 / 635.7
     - 365.8 / 482.8
     - 8.8 / 129.3
     - -182.4 / -5.1 (``swb_valid``)
     - 91.9 / 141.9
   * - 1
     - 200.9 / 284.6
     - 202.5 / 331.2
     - 100.1 / 220.1
     - -175.4 / 3.7 (``swb_valid``)
     - 84.0 / 133.9
   * - 2
     - -116.2 / -18.0
     - 210.4 / 336.4
     - -100.7 / 26.7
     - -294.2 / -114.2 (``init_done``)
     - 93.7 / 146.3
   * - 3
     - -106.7 / 9.3
     - -62.1 / 72.8
     - -364.3 / -228.5
     - -222.5 / -44.0 (``init_done``)
     - -257.1 / -157.4

Lane 3's loop sums to -648.4 ps with the derates and to -119.3 ps without
them, so the derates cost that loop 529 ps, about 130 ps a hop. The clock
paths of the two ends of each hop share almost nothing: every slice clock
leaves the input pin through a mux of its own and runs about 900 ps to the
slice's registers (pin at 911.5 ps plus 520.9 ps of insertion), and the
hub's registers sit behind 19 delay stages at the hub mux and the trunk
(about 1,450 ps). Skew alone cannot close lane 3, and a tree whose slice and
hub branches share more of their path, or a shorter insertion, is the
larger lever. Without derates the loop still misses by 119 ps, in the slice's
own input and output paths as much as in the hops: ``cfg_clear_broken``
needs 115.5 ps of setup at the pin in the slice's view, and ``init_done``
leaves the slice 995 ps after its clock pin (an output register at the pin
would give about 600 ps).
