Slice placement 5: after the store merge fix
============================================

The slice was placed again by ``make ci`` on a clean clone of commit b32006f,
after the store merge of ``slc_slice_out`` moved from a variable part-select to
one constant select a beat. Flow and floorplan are those of run 4, on six
threads.

Tool lines::

  wns max -1.63
  tns max -10.24
  worst slack min 2.79
  Design area 20887 um^2 53% utilization.
  cells 32774, SLVT 7228 (22.1%)

The merge costs 171 cells more than run 4 and leaves timing where it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - WNS, ideal clocks, SS
     - -2.3 ps
     - -1.6 ps
   * - TNS
     - -22.6 ps
     - -10.2 ps
   * - Worst hold
     - 2.9 ps
     - 2.8 ps
   * - Cells
     - 32,603
     - 32,774
   * - SLVT share
     - 21.6%
     - 22.1%
   * - Utilization
     - 52.9%
     - 52.9%

No clock tree was built on this database. The routing records (slice_route_1
and 2) started from run 4.
