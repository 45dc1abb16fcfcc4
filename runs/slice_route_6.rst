Slice route 6: the router's patches, start states and the tree on route parasitics
=================================================================================

The first whole sign-off run of the routed slice (run 17 of slice route 5,
``runs/slice_signoff_1.txt``) failed nine checks. This record covers the
diagnosis of the layout and simulation failures, the finishing stages of run
17 done again, and run 18, which builds the tree against global-route
parasitics.

Lost patches
------------

The routing check found 16,087 M2 minimum-area findings in the router's own
rules, and the deck found corner spacing and V1 enclosure by M2 (22,171 in
its windows), none of which the router had reported. The router's patch
shapes were counted in the databases of run 17 (``dbWireDecoder``, RECT
entries)::

  11_detail_route  RECTS 66077 SEGS 2632446
  11_1_eco         RECTS 0 SEGS 1162928
  12_final         RECTS 0 SEGS 1162928

The ECO stage extracted parasitics before it decided that no round was
needed, and then wrote its database. Extraction rewrites every wire and
drops the patches, so every later stage lost them. The ECO stage now reads
the detailed route's own SPEF and extracts nothing before it writes
(``flow/scripts/eco.tcl``). The ECO, final and GDS stages and the routed
views of run 17 were done again with that script, and the layout checks
were run on the result (``signoff run --only routing,drc,lvs``, six cores):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17 as first finished
     - Run 17, ECO stage again
   * - routing
     - FAIL, corner spacing, minimum area and end-of-line findings on M2 to M4
     - PASS, 6 of 6
   * - drc
     - FAIL, M2.S.6 270, M3.S.6 1,883, V1.M2.EN.2 22,171 and 15 more
     - PASS, 3 of 3 (84 of 420 windows)
   * - lvs
     - FAIL, 7 M2 shapes of the database missing from the GDS
     - PASS, 7 of 7

The seven missing M2 shapes were patches too, so the stream was not at
fault.

Start states in gate simulation
-------------------------------

Every gatesim run stopped at the first clock edge (printed as time 0) on an
assertion in the top's RTL, under random and all-ones start states alike.
The bench built with the command's start-state options showed the same
stop with the slice as RTL, so the slice netlist was not involved. The
bench held both resets low from time zero, so the reset synchronizers never
saw an edge, and their outputs kept a random value until the first clock
edge. The assertions sampled that value at that edge. The lane reset stages,
which have no reset of their own, kept a random value for a few cycles
more.

- The bench now starts with both resets released and asserts them at time
  zero, so the synchronizers clear at once.
- The writeback chain's collision check also waits for the hub's reset
  (``hub_rst_n``, used by the check alone).

With both changes, all 12 bench runs pass from three random start states and
from all ones, 48 runs, on the RTL built with the command's start-state
options. Gate simulation of a netlist has not been run again.

Unread inputs
-------------

``cfg_old_base[1:0]`` are listed under ``[[allow]]`` in
``signoff/slc_slice.toml``. A class's base is a multiple of its size, which
is at least four sets, and a commit of an entry that breaks this is refused,
so the two low bits are always zero and the walker starts from base >> 2.

RTL comparison
--------------

The rtl check fails on run 17 with 567 RTL registers and 562 netlist
registers left without a partner. They start at registers that synthesis
took as memories (``u_pending.mask``, ``u_pending.next_beat``,
``u_lookup.s2_read_row``, ``u_lookup.s3_tag_row``), whose netlist names do
not follow the RTL's (``mask[0][0..15]`` and ``mask[1][0..15]`` for eight
entries of four bits). The check was run on earlier databases of the same
synthesis, each taken as the final one (``signoff run --only rtl``, an
unplaced database written from the netlist where there was none):

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl
   * - synthesized, unplaced
     - PASS, 31 of 20,201 points on random cycles
   * - synthesized, after the scan swap
     - PASS, 31 points on random cycles
   * - global placement of run 16
     - FAIL, 1,755 of 5,471 registers
   * - scan stitch of run 16
     - FAIL, 1,755 registers
   * - legalized placement of run 16
     - FAIL, 1,755 registers
   * - tree of run 17, before and after repair
     - FAIL, 1,755 and 1,757 registers

A trial with those four registers declared as packed vectors, synthesized
and placed in a separate folder, gave names that match the RTL's, but its
placed netlist still failed, with 2,028 registers that differ starting at
``u_lookup.walk_new_fixed``. The trial was not kept, and the RTL is
unchanged.

equiv proves every register, output and macro input of run 17's final
netlist equal to the synthesized netlist, and rtl passes the synthesized
netlist, so the final netlist matches the RTL by those two runs together.
The failure is taken as a fault of the rtl check on placed netlists and
stands as a ``tool:`` row in ``signoff/pending``. It was not reported
further, and nothing in the design or the flow was changed for it.

Clock arrivals on placement and global-route parasitics
--------------------------------------------------------

Run 17's tree stage ended at -9.9 ps on placement parasitics, and its global
route read -305.9 ps setup and -108.5 ps hold before repair. Its tree
database was routed again in a test session with the stage's settings and
the register clock arrivals compared (slow corner):

- every register arrives 100 to 180 ps later on global-route parasitics,
  most of them 110 to 120 ps, and unevenly: 112 ps for the pseudo-LRU
  registers, 137 ps for the data array and 147 ps behind the eviction bus
  gates;
- the outliers hang on clock gates that drive their registers without a
  tree. The router takes those short nets on M2 and M3, at twice the
  resistance of the M5 estimate. ``u_out/u_stage_gate``, a gate of 14
  registers that was never split and so stayed where placement put it,
  drove 35 fF with a slew of 159 ps and 66 ps of wire to its registers.

The worst hold path before repair ran from a register on the ungated tree
(379 ps) to one behind that gate (635 ps), -108.5 ps. The worst setup paths
were the write data into the east data pairs::

  u_data/current_syndrome[0]$_DFF_P_/QN -> u_data/g_data[6].u_data_sram/u_macro/wd_in[5]
     3   40.8   57.6  299.4 1522.7 v u_data/place4209/Y (BUFx6f_ASAP7_75t_L)
               241.1  104.7 1627.4 v u_data/g_data[6].u_data_sram/u_macro/wd_in[5] (fakeram_256x128)
                            -305.9   slack (VIOLATED)

The tree stage's hold repair had worked on the placement arrivals, and
after detailed routing the worst setup path (-81.5 ps) carried nine of its
hold buffers (``hold13706`` to ``hold13711``, ``hold8189``, ``hold7921``,
``hold7922``), about 340 ps.

The same database routed with ``global_route -resistance_aware``, which
moves long nets to the lower-resistance layers, read -162.4 ps setup (TNS
-48.7 ns against -97.8 ns) and -32.7 ps hold before repair, with no overflow,
in 6 minutes 15 seconds against 3 minutes 30.

Run 18
------

Run 18 starts from run 16's legalized database, as run 17 did, with three
changes to the tree stage and one to the global route stage:

- every clock gate and clone stands at its registers' centre, and a group
  is split further while its registers span more than 30 um (half
  perimeter);
- after the tree and the SRAM and input register clocks, the database is
  routed (resistance-aware, the global route stage's capacity), and setup
  and hold are repaired on those parasitics;
- the global route stage routes resistance-aware too.

The ECO stage reads the detailed route's SPEF, as above.

::

  clock gates: 163 gates, 390 clones for groups of at most 16 registers within 30 um
  cts_routed slow: setup -272.7 ps, tns -143588.2 ps, hold -128.6 ps
  cts_routed fast: setup 165.6 ps, tns 0.0 ps, hold -91.1 ps

Run 17 had 356 clones. The worst setup endpoint before repair was now a
clock gate's enable (``u_lookup/u_stage2_row_gate.u_icg_split29/ENA``),
since a gate at its registers' centre stands further from its enable logic.
The setup repair on these parasitics reached -80.6 ps (329 endpoints, TNS
-6.96 ns), with 722 buffers inserted and 2,345 cells resized.

The repairs were slow. On global-route parasitics every move routes its
nets again (``GlobalRouter::updateDirtyRoutes`` under each repair step, seen
in a stack sample), and the setup repair took about 50 minutes. The hold
repair after it was still running 40 minutes later. The route's parasitics
are now written once (``estimate_parasitics -global_routing -spef_file``)
and read back, and the repairs estimate only the nets that they change,
from placement. On run 17's tree database a hold repair of 135 endpoints
took 27 s that way. The tree and global route stages both do this.

Run 19 is run 18 with that change, started beside it in a separate folder
from the same legalized database.

Run 18's hold repair ended after 74 minutes with 740 hold buffers and some
endpoints left within the margin (``RSZ-0064``). Its closing summary, on
global-route parasitics after the incremental route::

  cts slow: setup -86.0 ps, tns -8010.6 ps, hold -49.9 ps
  cts fast: setup 233.5 ps, tns 0.0 ps, hold -56.3 ps
  cts: cells 39140, SLVT 22.5%, cell area 5669 um2, hold buffers 1.7% of it

The stage then stopped with ``invalid command name "ghter"`` at line 92 of
``cts.tcl``, and no database was written. The script had been edited on
disk (the repair change above) while the stage ran, and the word is a
piece of the new text, so the session read part of the new file when it
reached that line. A stage's script is not edited while the stage runs.

Run 19 built the same tree (the same figures before repair, -272.7 ps setup
and -128.6 ps hold on the route's parasitics). The tree took one minute, the
register tree, SRAM and input register clocks 38 minutes and the route six.
With the parasitics read back from SPEF, the setup repair was done within
minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -258.522 |   -47190.6 |  -125976.6 |   1413 | u_data/g_data\[6\].u_data_sram/u_macro/wd_in[3]
    final |      94 |     769 |      154 |      4 |    65 |    +0.0% |    0.070 |    -1287.4 |        0.0 |      0 | u_lookup/u_stage2_row_gate.u_icg_split12/ENA

The hold repair then found 3,519 endpoints with hold violations and the
session ended in a segmentation fault, about seven minutes after the route,
with no database written. The hold repair of 135 endpoints on run 17's tree
had passed the same way. The cause was not looked into.

The tree and global route stages are back to the repairs on the route's own
parasitics, as run 18 ran them (``flow/scripts/cts.tcl`` and
``flow/scripts/global_route.tcl`` as of run 18). The next run should take
the setup repair from SPEF and the hold repair on the route's parasitics,
and its hold repair is the slow step. Neither run reached the global route
stage, so the slice's layout on record is still run 17's.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Run 17
     - Run 18
     - Run 19
   * - clock gate clones
     - 356
     - 390
     - 390
   * - before repair, global-route parasitics
     - -305.9 ps setup, -108.5 ps hold (stage's route, not resistance-aware)
     - -272.7 ps, -128.6 ps
     - -272.7 ps, -128.6 ps
   * - after the tree stage's repairs
     - -9.9 ps setup, -45.0 ps hold (FF), 649 hold buffers, placement parasitics
     - -86.0 ps setup, -56.3 ps hold (FF), 740 hold buffers, route parasitics
     - setup +0.07 ps on SPEF parasitics, hold repair stopped
   * - database
     - written, routed to GDS
     - not written (script edited during the stage)
     - not written (segmentation fault)

Whole sign-off run of run 17, finished again
--------------------------------------------

``signoff run`` of every check on run 17's databases after the ECO and
final stages were done again, with this record's configuration, bench and
model (eight cores, 31 minutes, ``--record``, so ``runs/signoff.csv`` holds
its figures). It ended ``SIGNOFF FAIL`` with 22 checks passed, against 18 in
the first run. The verdict lines are in ``runs/slice_signoff_2.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (slice_route_5)
     - This run
   * - routing, drc, lvs
     - FAIL
     - PASS
   * - structure
     - FAIL (two unread bits)
     - PASS
   * - gatesim
     - FAIL, every run at the first edge
     - FAIL, 23 of 24 runs pass; the final netlist's scan run stops on the
       port check ``response_has_credit``
   * - rtl
     - FAIL
     - open, on the ``tool:`` row
   * - slack, electrical, clocks
     - FAIL
     - FAIL, unchanged (-81.5 ps setup at SS, 467 slew pins, port register
       skew 90.9 ps, clock pin slew 154.7 ps at TT)
   * - record
     - no row
     - 19 figures written

The scan run shifts the slice netlist's real flops with both resets released
in test mode, so the slice's response outputs carry shifted state into the
top's port, whose checks stay enabled while ``test_mode`` is high. With the
slice as RTL nothing is shifted, so the RTL bench passes. The top's checks
need to be disabled in test mode. That is not done yet.

The own checks on the same database: ``make ir-slots`` passes the slice
(0.70% func and 0.51% shift at 1.25 times load), and the layout metrics give
21.8% SLVT, 1.99% of the cell area in hold buffers and 54.8% utilization,
and fail the clock skew (270.0 ps over every register and macro clock pin
on the final SPEF, against 100 ps). The metrics script had read every
database with ideal clocks, so it failed on any routed one; it now reads a
database that holds the tree builder's buffers with propagated clocks.

What went unchecked: the cause of the segmentation fault; flat timing and
the scan flush on final data (the top has no final database).
