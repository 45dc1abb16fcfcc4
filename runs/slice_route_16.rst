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
from the tree stage. With overflow allowed the repair route read back parasitics at
-618.1 ps setup at SS and -106.2 ps hold, and the stage ended as follows::

   cts slow: setup -65.9 ps, tns -6914.8 ps, hold 22.7 ps
   cts fast: setup 168.4 ps, tns 0.0 ps, hold 15.0 ps
   cts: cells 46777, SLVT 20.9%, cell area 6794 um2, hold buffers 1.3% of it

The hold repair inserted 6,550 hold buffers (RSZ-0032), and the cells went from 40,013
to 46,777.

Global route
------------

The global route stage stopped with overflow after its 50 extra iterations::

   M2              496170        231578           46.67%             9 /  2 / 2513
   M3              827649        344107           41.58%             3 / 12 / 823
   M4              706342        284250           40.24%            12 /  3 / 2300
   M5              812409        188195           23.17%             4 /  8 / 381
   Total          2842570       1048130           36.87%            28 / 25 / 6017
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report (``10_global_route.congestion.rpt``, 4,955 gcells) puts the overflow
over the macro row and the data strip, between x = 120 and 240 um and below y = 100 um
(1,397 at x 160 to 200 um, y 80 to 100 um, the strip's mouth), on nets of ``u_data``
(4,582 mentions) and ``u_broken`` (3,196), and on 29 nets of ``u_in``. Run 40 routed the
same floorplan with no overflow. We have not yet found why the strip's nets need more room
here. Candidates are the 6,550 hold buffers of the tree stage and the larger control
logic over the tags, which may push other logic east. The layout picture and cut lines of
this placement were not drawn.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 40 (RTL of ``12a45b9``)
     - Run 43 (RTL of ``b85ab10``)
   * - global route, after repairs
     - overflow 0, -84.5 ps setup at SS, hold +14.3 ps
     - overflow 6,017, stopped

Not run
-------

Run 43 did not reach its detailed route, so the slice of this RTL has no routed database,
no timing ECO round and no whole sign-off run. The RTL on main has since written the queue
order's diagonal as a register (commit ``803721b``), which a synthesis of ``slc_slice_in``
alone maps to the same register count (904 plain and 427 reset registers) as this run's
RTL. Its clock nets across the check macro are not mended.
