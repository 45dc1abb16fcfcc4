Top clock tree 6: the repairs' cells in the hub's margin (not kept)
===================================================================

Top clock tree 5 (``runs/top_cts_5.rst``) traced the growth of the setup
TNS in the repair stage to the legalization after the first hold repair,
and about 3,300 of that repair's 10,056 buffers to the hub's north edge,
beside the port pins. This run asked whether those buffers are the cause.

Finding before the run
----------------------

A probe of row use on the legalized top of placement 14 found the hub's
rows far from full at its north edge::

  y 120.0-130.0  fill  36.5%
  y 130.0-135.0  fill  35.6%
  y 135.0-138.0  fill  28.9%
  y 138.0-140.0  fill  23.1%
  y 140.0-145.0  fill  21.3%

(cell width over row length, spacer cells left out). So there is room
beside the pins. The settling step in ``flow/slc_top/region_fill.tcl``,
though, treats every cell off the rows whose driver stays as the head of a
repeater chain and ranks the chains of each unit into the south or north
half of the strip by their driver's height. Hold buffers that the repair
put in the die's margin north of the hub are off the rows, so about half of
them were sent to the rows south of the strip's middle, 39 um on average.

Change
------

A trial version of ``flow/slc_top/cts_repair.tcl`` put every cell that
stands in the die's margin beside the hub (x within the hub, y above the
top row or below the bottom row) onto the nearest edge row at its own x,
before each settling. Settling then finds those cells on a row and leaves
them to the detailed placer. The change stayed on a branch.

Run
---

``make cts-top global-route-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views`` on top placement 14, with the
placed views' ``.done`` files held by ``-o``. The tree stage ran again,
since ``flow/scripts/sram_clocks.tcl``, which it sources, changed after top
clock tree 5; it gave the same first setup repair (-169.1 ps, TNS
-44.5 ns)::

  cts repair: hold repair stopped: RSZ-0060
  cts repair: hold repair took 5.6 min, 10056 cells and 733.1 um2 added (4.9% of the cell area)
  cts repair: 1330 cells in the hub's margin put on its edge rows
  settle: 482 of 482 cells moved onto rows (480 off the rows, 2 east of the hub), 5 in their driver's band, 31.8 um on average, 126.9 um at most, 0 without room
  cts settled slow: setup -230.0 ps, tns -712395.9 ps, hold -58.5 ps
  cts slow: setup -212.9 ps, tns -847543.5 ps, hold 9.0 ps
  cts fast: setup 81.8 ps, tns 0.0 ps, hold -50.4 ps
  cts: cells 96143, SLVT 18.7%, cell area 15731 um2, hold buffers 1.7% of it
  Total         14355441       5039183           35.10%            61 / 47 / 277356
  global_route slow: setup -513.2 ps, tns -332294.4 ps, hold -56.2 ps
  global_route fast: setup 57.0 ps, tns 0.0 ps, hold -131.2 ps

Both hold repair rounds stop at the repair's buffer cap (RSZ-0060), as in
top clock tree 5.

A probe ran the same repair stage with timing between the steps of the
first legalization::

  probe after hold repair slow: setup -169.1 ps, tns -57797.2 ps, hold -59.4 ps   (1,595 setup violations)
  probe margin cells on rows slow: setup -169.1 ps, tns -57797.2 ps, hold -59.4 ps   (1,595)
  probe settled slow: setup -214.9 ps, tns -570523.5 ps, hold -59.4 ps   (7,769)
  probe adopted slow: setup -214.9 ps, tns -570523.5 ps, hold -59.4 ps   (7,769)
  probe detailed placement slow: setup -230.0 ps, tns -712395.9 ps, hold -58.5 ps   (9,369)
  probe dpl: 16896 cells moved, 57430.0 um in all, 3745 over 5 um

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 5
     - Top clock tree 6
   * - cells settled after the first hold repair
     - 1,717, 39.0 um on average
     - 482, 31.8 um on average
   * - settled, SS
     - -266.2 ps, TNS -838.7 ns
     - -230.0 ps, TNS -712.4 ns
   * - end of the stage, SS
     - -213.9 ps, TNS -886.3 ns
     - -212.9 ps, TNS -847.5 ns
   * - hold at the end, FF
     - -54.7 ps
     - -50.4 ps
   * - global route, overflow
     - 282,181
     - 277,356
   * - global route, hub horizontal and vertical
     - 41,872 and 21,981
     - 44,098 and 22,324
   * - global route, setup at SS
     - -483.3 ps
     - -513.2 ps

The margin's buffers were not the cause. With 1,330 of them on the hub's
edge rows the settling step moves only 482 cells, almost all of them off
the rows over the slices, yet it still takes the setup TNS from -57.8 to
-570.5 ns and the failing endpoints from 1,595 to 7,769. The detailed
placer then moves 16,896 cells, 3,745 of them by more than 5 um (mostly
port input buffers and hold buffers of ``u_port0``), and the TNS falls by
another 142 ns. The trial had put all of the margin's cells on a single row,
which is the likely reason for those moves; it was not checked. The trial
is not kept.

A second probe listed the cells that settling moves and the worst path of
every failing endpoint after it::

  probe2: 482 cells moved by settling
  probe2: 7769 failing endpoints, 2 through a settled cell

Of the 482 cells, 321 are hold buffers of ``u_wb_chain`` and 87 of lane 0's
channel, moved up to 127 um, and 13 are setup repair buffers of lane 3 and
the writeback buffer. Only two failing endpoints (four paths, through one
NAND3 of ``u_wbuf``) have a settled cell on their worst path. So the
settled cells do not lie on the paths that fail; the likely mechanism is
their load: a hold buffer moved far from its driver hangs its wire on the
driver's net and slows every other path through that driver. That was not
traced, and it is the next probe: the drivers of the settled cells, and
the failing paths through them.

What was not run: detailed routing, any bench or sign-off check.
