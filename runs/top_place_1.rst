Top placement 1: slices as abstracts
====================================

The top was placed with the slice's abstract and slow timing view, both
written from the placed slice of run 3, and with the top's first netlist
(48,284 cells, 15,327 scan flops after the swap, 32 lockup latches after the
stitch). Timing-driven global placement aborted inside OpenSTA::

  sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
  rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  gpl::TimingBase::executeTimingDriven(bool)
  Aborted

A first pass without pins had diverged before that (``GPL-0999 Revert to
iter: 369 overflow: 0.243``). The top now keeps its floorplan pins and is
placed for wire length and congestion only, then repaired.

Tool lines::

  [INFO GPL-1005] Routability final weighted congestion: 1.2389
  [INFO RSZ-0038] Inserted 7848 buffers in 1455 nets.
       0* | ... | -2026.983 |  -472194.3 | -2685309.5 |   8082 | u_slice3/swbc_done_entry[2]
    final | ... | -1928.269 |  -440915.9 |  -449384.2 |    795 | u_slice3/swbc_done_entry[2]
  [WARNING RSZ-0062] Unable to repair all setup violations.
  cells 57980, SLVT 13162 (22.7%)

Diagnosis. Every failing group ends at a slice pin and starts at that
slice's crossing registers (``g_lane[k].u_channel``): -1,928 ps into slice
3, -1,211 ps into slice 2, about -600 ps into slice 2's request pins. The
crossing registers of lane 3 lie between x = 3 and 517 um, but slice 3
starts at 1,232 um. Each register has its whole fan-in in the hub and one
slice pin as its load, so wire length alone pulls it west, and the path to
the pin is left with about 1 mm of wire in one cycle. This is the placement,
not the budget: the slice budget assumes the register within a few um of its
pin.

Fix, not yet run. The floorplan must hold each lane's crossing and return
registers in the channel west of its slice and in the bands beside it, by a
region per lane built from the ``g_lane[k].u_channel`` instances, so that the
long hop is the hub-to-channel path of edge 1 to 2, which the plan gives a
whole cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - WNS, ideal clocks
     - -1,928 ps
   * - TNS
     - -453 ns
   * - Violating endpoints
     - 795
   * - Worst hold, ideal clocks
     - -25.7 ps
   * - Cells after repair
     - 57,980
   * - SLVT share after repair
     - 22.7%

Not run: the top's global route, the placement checks at the top, clock
trees, the fast corner. The slice view came from run 3, before the slice
RTL was restructured.
