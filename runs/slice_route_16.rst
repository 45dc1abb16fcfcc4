Slice route 16: run 43, the pool of waiting entries
===================================================

Run 43 lays out the slice of the RTL with the shared pool of 17 waiting entries (commit
``b85ab10`` for the RTL, flow of commit ``461fad2``) from synthesis on, with
``FLOW_THREADS=8`` and ``SLICE_WAY_SELECTS=strip``, in a working tree and build folder of
its own on a machine whose build folders were empty.

Synthesis and placement
-----------------------

The pool costs about 3,500 cells in ``u_in``: the per-entry source, line and beat compare
on the slice inputs, the queue order bits (one register for each ordered pair of entries)
and the per-entry ages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 (RTL of ``12a45b9``)
     - Run 43
   * - ``slc_slice_in`` cells, synthesized
     - 2,128
     - 5,598 (862.4 um2)
   * - slice cells, synthesized
     - 
     - 37,918 (20,736.7 um2)
   * - detailed placement, setup at SS
     - 
     - -26.3 ps, TNS -1.80 ns (design area 21,980 um2, 53%)

Tree stage
----------

The first tree stage stopped in the global route that gives its repair parasitics::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its worst setup slack before that route was -261.2 ps at SS, from ``u_lookup/s2_partial``
(clocked at 409.6 ps) to ``u_data/stage3_select[0]`` (268.9 ps, hung early on the tree
by the flow). A probe of the same route on the stage's tree database (30 extra
iterations, ``-allow_congestion``, ``-congestion_report_file``) left 120 gcells of
overflow (M2 67, M3 24, M4 16, M5 13). 58 of the 120 gcells are on two clock nets that
the route leads horizontally across check macro 1, where no horizontal track is free
(``u_data/g_check[1].u_check_sram/net5959`` and ``clknet_leaf_144_clk``, 29 gcells each);
the rest are at the data strip's mouth (x 160 to 200 um, y 80 to 90 um). None is in the
waiting-request logic. The probe's unrepaired worst path ran from
``u_lookup/s2_target[2]`` through a 68-fanout net with 509 ps of slew to the stage 2 row
gate's clones (-568.2 ps), which the stage's repair would have buffered.

That route only gives the repair its parasitics, and the global route stage routes again
from scratch, so it may now end with overflow (commit ``461fad2``), and the run went on
from the tree stage.

Not run
-------

Run 43 did not reach its detailed route in this session, so the slice of this RTL has no
routed database, no timing ECO round and no whole sign-off run. Its clock nets across the
check macro are not mended.
