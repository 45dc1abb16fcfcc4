Slice route 13: runs 34 to 36, the way selects in their pairs' channels
=======================================================================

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

An RTL form came first and was not kept: a copy of the select register in
each pair select (``slc_read_merge``), registered from the same stage 2 term.
The bench and coverage passed on it, but the mutants check drew a new sample
from the changed RTL and caught 25 of 30 against the 26 required; the new
survivor was the test-mode reset select of pair 0's copy, which acts only in
test mode. The flow form moves the same registers without an RTL change.

In the second form the register's output inverter, a cell of ``u_data`` and
so a member of the strip's group, stayed in the strip, and the select ran
from the channel up to it and back through a 95 ps wire buffer. In the third
the timing-driven placement had buffered the register's output and the
buffer stayed in the middle of the slice (110 ps). The last form moves 24
cells (eight registers, eight inverters, eight buffers); the design area is
21,420 um2 at 53% (run 33: 21,448 um2).

Tree stage
----------

The registers in the channels are far from the register tree's leaves,
which stay in the strip and over the tags. Three runs share run 34's
detailed placement and differ in how the select registers are clocked:

.. list-table:: Tree stage, SS (its own lines)
   :header-rows: 1

   * - Run
     - Select register clocks
     - Setup
     - Hold at FF
   * - 33
     - in the strip, on the builder's leaves
     - -29.0 ps
     - +15.0 ps
   * - 34
     - on the builder's leaves, up to 100 um away
     - -122.2 ps
     - +15.0 ps
   * - 35 (``33b0c70``)
     - a BUFx4 each, whose input climbed the tree to the mean arrival
     - -134.9 ps
     - +15.0 ps
   * - 36 (``71f01ea``)
     - the pin buffer of the way's own SRAM
     - -111.0 ps
     - +15.0 ps

In run 34 the worst path was ``stage3_select[4]`` to ``current_syndrome[14]``
(-56.5 ps on placement parasitics): the select register was clocked at
460 ps and the syndrome register at 315 ps. In run 35 the climb took ways 0 to
3 from about 470 to 340 to 361 ps, against a target of 356 ps, but ways 4 to 7
only from about 492 to 458 to 476 ps, one level up, since a buffer placed
beside a higher tree buffer then drives a long wire into the channel.

In run 36 the worst path is the same (-101.9 ps for ``current_syndrome[14]`` on
placement parasitics): way 4's SRAM pin buffer, and with it the select register,
arrives at 485 ps, behind a 111 ps feed wire, against the syndrome register's
315 ps, so the SRAM clocks of the east pairs are late too. The select net still
takes about 200 ps of buffers from the register to the gates of its pair
(``wire7440``, ``place7094``, ``rebuffer7920``). Run 36 stopped after its tree
stage (41,312 cells, 22.7% SLVT).

Run 35 went on in ``/work/main``: its global route has no overflow and
stands at -252.2 ps at SS before the stage's repairs and at -246.1 ps after
them, with hold at -10.6 ps (SS) and -33.6 ps (FF), against run 33's
-146.5 and -90.7 ps. Its detailed route, the first with the margin blocked up to the macros, was
down to 12 violations after its third round and still running at this record. Run 36 runs in its own
working tree (``/work/wt_36``, build folder ``/var/cache/olivenite/b36``) from
a copy of run 34's stages up to detailed placement, whose content stamps
matched, so that it started at the tree stage.
