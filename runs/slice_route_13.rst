Slice route 13: run 34, the way selects in their pairs' channels
================================================================

Run 34 lays out the same RTL as run 33 (commit ``12a45b9``), with three flow
changes: each way select register of the read chain, with the inverters and
buffers on its output, is moved to its pair select in the pair's channel
after global placement (``flow/slc_slice/way_selects.tcl``); the margin under
the macro row is blocked up to the macros' edge (``f366d84``); and nothing
else. It runs in ``/work/main`` with ``make final-slice routed-views-slice
FLOW_THREADS=6``.

Way selects
-----------

In run 32's final database and at every stage of run 33 the worst path ran
from ``u_data/stage3_select`` to ``current_syndrome``. Each select bit gates
its way's 128 read bits in its pair select, in the pair's channel, but its
register was fenced into the data strip with the rest of the data path,
where global placement left it near the strip's middle (x of about 178 um),
up to 140 um from the east pair's channel. Three forms were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Detailed placement, SS
   * - Run 33, register in the strip
     - -30.65 ps, TNS -0.21 ns
   * - Fence of the two registers of a pair in its channel
     - global placement diverged (overflow held near 0.45, density penalty past 1e30)
   * - Register moved to its pair select's centroid after global placement
     - -39.9 ps, TNS -0.35 ns
   * - Register, and every inverter and buffer on its output outside the pair select,
       moved there
     - -1.17 ps, TNS -0.006 ns

In the second form the register's output inverter, a cell of ``u_data`` and
so a member of the strip's group, stayed in the strip, and the select ran
from the channel up to it and back through a 95 ps wire buffer. In the third
the timing-driven placement had buffered the register's output and the
buffer stayed in the middle of the slice (110 ps). The last form moves 24
cells (eight registers, eight inverters, eight buffers); the design area is
21,420 um2 at 53% (run 33: 21,448 um2).

The stages after detailed placement had not finished when this record was
written.
