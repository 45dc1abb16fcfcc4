Top clock tree 5: the tree on top placement 14
==============================================

The tree and repair stages ran unchanged on top placement 14 (a tie cell for
each load, -20.7 ps with ideal clocks), with ``make place-top cts-top
FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views`` and the placed
views' ``.done`` files held by ``-o``. The tree stage took 31 minutes and
the repair stage 36.

Result
------

::

  cts balanced: hub       13934 registers, clock arrival 1064.7 / 1123.0 / 1185.5 ps (min / median / max), spread 120.8 ps
  cts balanced: u_slice2/clk at 953.8 ps, target 911.8 ps, +42.0 ps
  cts setup slow: setup -169.1 ps, tns -44513.0 ps, hold -125.2 ps
  cts repair: hold repair took 4.1 min, 10056 cells and 733.1 um2 added (4.9% of the cell area)
  cts settled slow: setup -266.2 ps, tns -838652.7 ps, hold -58.5 ps
  cts repair: second round took 9.1 min
  cts slow: setup -213.9 ps, tns -886289.5 ps, hold 9.0 ps
  cts fast: setup 81.8 ps, tns 0.0 ps, hold -54.7 ps
  cts: cells 96128, SLVT 19.0%, cell area 15736 um2, hold buffers 1.7% of it

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 4, run 2 (placement 13)
     - Top clock tree 5 (placement 14)
   * - after the first setup repair, SS
     - -262.7 ps, TNS -57.4 ns
     - -169.1 ps, TNS -44.5 ns
   * - after hold repair and settling, SS
     - -263.0 ps, TNS -902.0 ns
     - -266.2 ps, TNS -838.7 ns
   * - end of the stage, SS
     - -202.0 ps, TNS -747.9 ns
     - -213.9 ps, TNS -886.3 ns
   * - hold at the end, SS and FF
     - +9.0 ps and -60.9 ps
     - +9.0 ps and -54.7 ps
   * - cells
     - 95,948
     - 96,128

The tie cells took 94 ps off the worst setup after the first repair. What
then spoils the tree is the first hold repair with the settling after it:
the TNS grows about twentyfold there in both runs, and the second round
does not win it back.

The worst path at the end runs from the response valid register of lane 3
in its channel, through five repeaters back to the hub (163 and 97 ps on two
of the hops), the response return and port 2's response queue, to a clock
gate enable of that queue. The launch register sits on the channel 1 tap
behind 16 delay buffers and the gate on the hub tree; after reconvergence
the launch clock is 89 ps later than the capture clock, and the data path
takes 986 ps. Most of the endpoints in the stage's list of the 200 worst
lie in the ports' response queues and on the channels' return repeaters,
and the next group is the writeback chain's hub beats.

Where the TNS grows
-------------------

A scratch session ran the repair stage again on the balanced tree, with
counts between its steps and the database kept after settling::

  probe: setup violations 1339                       (after the first setup repair)
  probe after hold repair slow: setup -169.1 ps, tns -57797.1 ps, hold -59.4 ps
  probe: setup violations 1595
  settle: 1717 of 1717 cells moved onto rows (1715 off the rows, 2 east of the hub), 658 in their driver's band, 39.0 um on average, 126.9 um at most, 0 without room
  probe: setup violations 9803

So the hold repair itself costs little (TNS -44.5 to -57.8 ns), and the
settling of its 1,717 cells that stood over a slice or outside the rows
multiplies the failing endpoints by six. The worst path after settling is an
input of port 0 (``req0_wdata[77]`` to ``u_port0/head_request[93]``): it
carries eight hold buffers worth 519 ps, and its register's clock arrives
153 ps before the mean arrival to which the input budget refers.

A second probe stopped right after the hold repair and listed where its
cells stood before legalization. Of the 10,056 hold buffers, about 3,300
stand at the hub's north edge (y above 134 um, x from 100 to 300 um), on the
nets of the request and response ports (2,361 at the top level, 517 in
``u_port0`` and 338 in ``u_port3``), which is where those pins are. The
hub's registers arrive from 1,065 to 1,185 ps, against a mean of about
1,123 ps to which the port budgets refer, so the input registers clocked
after the mean need hold chains beside their pins, and those chains
overfill the edge rows that settling then spreads out. The slice avoids
this by clocking its input registers' gates ahead of the mean; the top's
tree has no such step yet. This points at the next change and was not
tried.

Global route of the tree
------------------------

``make global-route-top`` with the same variables and the stage's
settings (0.5 on M2 to M5, 0.15 on M6 and M7, five extra rounds) took 19
minutes::

  M2             1307844        850931           65.06%            22 /  2 / 65206
  M4             1296903        807512           62.26%            13 /  1 / 43730
  M6             4595068       1555824           33.86%            18 /  1 / 56630
  M7             4230989        825888           19.52%             1 / 13 / 55485
  Total         14355435       5098537           35.52%            56 / 47 / 282181
  global_route slow: setup -483.3 ps, tns -375331.9 ps, hold -55.1 ps
  global_route fast: setup 41.2 ps, tns 0.0 ps, hold -151.0 ps

.. list-table::
   :header-rows: 1

   * - Overflow
     - Top global route 4 (placement 11)
     - Tree of top placement 14
   * - total
     - 413,027
     - 282,181
   * - M6
     - 153,588
     - 56,630
   * - hub, horizontal and vertical
     - 18,376 and 13,184
     - 41,872 and 21,981
   * - over ``u_slice0``, horizontal and vertical
     - 17,636 and 14,394
     - 8,699 and 9,114
   * - over ``u_slice1``, horizontal and vertical
     - 5,029 and 5,344
     - 378 and 3,240

Over the slices and in the bands the crossings nearly fit, as on the placed
route of top placement 12. Two thirds of what is left is in the hub, where
the overflow doubled against route 4. The repairs added 26,000 cells since
placement, about 21,000 of them in the two hold repairs; where those stand
was not counted.

What was not run: the hold repair's effect on setup was not traced path by
path, and no detailed route, bench or sign-off check ran on this tree.
