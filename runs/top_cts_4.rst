Top clock tree 4: the tree on top placement 13, a second repair round and a tie net
==================================================================================

Both runs started from the legalized top of top placement 13 (-44.4 ps with
ideal clocks) with ``make cts-top FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views``, the placed views' ``.done``
files held by ``-o``. The tree and balance stage (``cts.tcl``) was unchanged
and took 31 minutes; it ran once, and its balanced slices stand 20 to 44 ps
after their target::

  cts balanced: hub       13936 registers, clock arrival 1064.0 / 1122.1 / 1184.5 ps (min / median / max), spread 120.5 ps
  cts balanced: u_slice0/clk at 935.2 ps, target 911.0 ps, +24.3 ps
  cts balanced: u_slice2/clk at 953.9 ps, target 911.0 ps, +42.9 ps

Run 1: the repair as it stood
-----------------------------

The repair stage ended with setup at -263.0 ps and a setup TNS of
-902.0 ns at SS::

  cts setup slow: setup -262.7 ps, tns -57361.9 ps, hold -125.2 ps
  cts repair: hold repair took 5.6 min, 10023 cells and 730.7 um2 added (4.9% of the cell area)
  cts settled slow: setup -263.0 ps, tns -902025.2 ps, hold -60.3 ps
  cts settled fast: setup 20.5 ps, tns 0.0 ps, hold -131.6 ps

Between the setup repair and the end, hold repair and the settling of the
cells that stood over a slice took the TNS from -57.4 ns to -902.0 ns.

Run 2: a second round after settling
------------------------------------

``cts_repair.tcl`` now repairs setup and hold a second time after settling,
as the detailed placement stage does since top placement 13, and settles
that round's cells in turn. The stage took 36 minutes::

  cts repair: second hold repair stopped: RSZ-0060
  cts repair: second round took 8.9 min
  cts slow: setup -202.0 ps, tns -747850.8 ps, hold 9.0 ps
  cts fast: setup 82.5 ps, tns 0.0 ps, hold -60.9 ps
  cts: cells 95948, SLVT 18.8%, cell area 15703 um2, hold buffers 1.7% of it

The worst setup rose by 61 ps and hold at SS is met, but the TNS stayed near
-750 ns and the second hold repair stopped at its buffer cap, with FF hold
at -60.9 ps.

Cause of the large TNS
----------------------

The worst path of run 1 (-263.0 ps) runs from the port 0 head register
through the request logic of port 2 to a clock gate enable of its request
queue. It spends 531 ps in one AO32x1, whose input comes from an AOI22x1
with 3.3 ns of output slew on a net of 2 fF. That slew comes from the
AOI22's other input, a constant: synthesis left one TIELOx1 for 54 pins in
the hub (the request logic of the four ports and lanes, twenty BUFx2 and the
test-enable pins of the five slot clock gates), and placement put it at
x = 885 um, over ``u_slice2``. Its net carried 241 fF of wire::

  Net _0734_
   Wire capacitance: 241.08
   Number of loads: 54
  Driver pins
   _1410_/L output (TIELOx1_ASAP7_75t_L) (885, 4)

The timer gave its loads up to 13.3 ns of slew, 290 slew misses in all, and
carried that slew through every gate that the constant feeds into live
paths. It is the same fault that the slice's tree stage mends for its own
tie cells. The detailed placement stage of the top now gives each load of a
tie cell a tie cell of its own beside it, before its repairs, and the top is
placed and its tree built again (top placement 14, top clock tree 5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup, SS
     - -263.0 ps, TNS -902.0 ns
     - -202.0 ps, TNS -747.9 ns
   * - hold, SS and FF
     - -60.3 ps and -131.6 ps
     - +9.0 ps and -60.9 ps
   * - cells
     - 84,636 (20.9% SLVT)
     - 95,948 (18.8% SLVT)
   * - hold buffers, share of cell area
     - 1.5%
     - 1.7%

What was not run: the tree's global route, and any check on these trees.
