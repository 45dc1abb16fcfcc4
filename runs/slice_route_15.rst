Slice routes 15: straps beside the macros, early way selects, and the commit off the clock gates
=================================================================================================

Three runs of the slice from one machine session. Run 40 is the flow of commit 8336e7c on the
RTL of 12a45b9 (its synthesized netlist is run 38's, bit for bit), taken to the final
database and a whole sign-off run. Runs 41 and 42 are trials of RTL changes that did not
land, taken to global route to judge them.

Flow changes (run 40)
---------------------

Run 38's static drop peaked at 0.93% on VDD (limit 0.8%) at (147.6, 86.1) um, where the rows
beside data SRAM 0 end at its halo. The M5 straps of the 5.4 um pitch there were one inside
the halo, cut below it, and one 4.2 um into the rows, so the rails fed the row ends from one
side only, under the raw data registers' clock gates. The grid script now puts a strap pair
0.2 um outside every halo edge that faces rows, unless a strap of the pitch is within 1.5 um
or a macro at least as tall stands beside it. On run 38's floorplan that is 11 pairs::

   pdn: 11 strap pairs beside macro halos at offsets 118.534 130.076 146.796 168.228 179.770
   267.616 317.310 328.852 35.564 63.852 101.814

Run 38's worst path ran from ``u_data/stage3_select[7]`` (clocked at 461 ps at SS) to
``u_data/current_syndrome[3]`` (clocked at 376 ps), -85.5 ps after its timing ECO round. The
way select registers stood on a late leaf of the register tree, and their own input paths
have about 500 ps to spare. The tree stage now gives them a buffer of their own that climbs
until they arrive 65 ps before the mean (``hang_register_clocks`` in
``flow/scripts/sram_clocks.tcl``)::

   register clocks: 8 registers of ^u_data/stage3_select from 406.0 to 291.2 ps against
   298.4 ps, 5 levels up, 1 tree buffers removed

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - Run 38 (ca2ca96)
     - Run 40 (8336e7c)
   * - Detailed placement
     - -30.65 ps
     - -5.36 ps, TNS -44 ps
   * - Tree stage, after its repairs
     - -31.2 ps, hold +15.0 ps (FF)
     - -9.4 ps, TNS -0.08 ns, hold +15.0 ps (FF)
   * - Global route, before and after its repairs
     - -150.0 / -82.9 ps (TNS -48.3 ns), no overflow
     - -186.1 / -84.5 ps (TNS -47.5 ns), no overflow
   * - Detailed route
     - 14 markers, -113.0 ps after their recovery
     - 0 markers, -106.2 ps (TNS -64.2 ns), hold +2.7 ps (FF)
   * - Timing ECO round and final database
     - -85.5 ps (TNS -18.8 ns), hold +10.0 ps (FF)
     - -83.0 ps (TNS -25.1 ns), hold +10.0 ps (FF), 43,259 cells, SLVT 28.3%

The early selects took the tree stage from -31.2 to -9.4 ps, but the route is where it was:
the commit paths of stage 2 (below) set it.

The commit off the clock gates (run 41, not landed)
---------------------------------------------------

Most of run 38's 791 failing endpoints were fed by the stage 2 commit of ``slc_lookup``
through clock gate enables: the pending entries' payload gates, the PLRU set gates and the
stage 2 tag row gate, whose clock pins stand 40 to 100 ps ahead of their registers and whose
setup is about 48 ps. A change of the RTL opened those gates on register-only terms
(``alloc_try``, a delayed PLRU write, ``row_try``) and kept the commit on the state bits. On
the synthesized netlist at ideal clocks the slack into those gates went from 35 to 71 ps to
387 to 519 ps, and the bench passed with every slice pin and macro write traced equal to the
old RTL in all twelve runs. Its clean-clone CI dry run failed on mutants: the draw put one
mutant on the new ``alloc_try`` term (``~s2_gave_up`` stuck at 1), which only adds payload
loads into a free pending entry, and it survived, so the slice caught 25 of 30 against 26.
The change was reverted on main until a case catches that mutant.

Run 42 added a precompute of the stage 2 conflict compares one stage early to run 41's RTL.
On the synthesized netlist it moved ``alloc_valid`` from 662 to 506 ps, but a path from the
tag macro through the victim choice into the precomputed victim compare then missed by
31.4 ps at ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - Run 40 (RTL of 12a45b9)
     - Run 41 (commit off the gates)
     - Run 42 (and the precompute)
   * - Detailed placement
     - -5.36 ps, TNS -44 ps
     - -15.54 ps, TNS -32 ps
     - -24.45 ps, TNS -1.39 ns
   * - Tree stage, after its repairs
     - -9.4 ps
     - -58.4 ps, TNS -4.25 ns
     - -4.3 ps, TNS -9 ps
   * - Global route, before its repairs
     - -186.1 ps, TNS -70.8 ns
     - -166.0 ps, TNS -41.7 ns
     - -165.3 ps, TNS -29.0 ns
   * - Global route, after its repairs (no overflow)
     - -84.5 ps, TNS -47.5 ns, 43,201 cells
     - -81.5 ps, TNS -4.04 ns, 43,034 cells
     - -148.5 ps, TNS -22.6 ns, 43,856 cells

Judged at global route, the commit off the gates cuts the failing total twelvefold at the
same worst slack, and the precompute costs more at its new stage 1 path than it gains, so it
is not taken further. Runs 41 and 42 were stopped after their global route (run 42 in its
detailed route), since neither RTL can land until its mutant is caught. The worst paths of
both after the repairs were not read out.

Sign-off of run 40
------------------

``signoff run signoff/slc_slice.toml -j 8 --record -D slice_dir=<run 40's build folder>
--out build/signoff/slice_signoff_8`` ended ``SIGNOFF FAIL``: 23 checks pass; ir failed only
because its pending row no longer had a miss to cover (``nothing fails under the pending row
slc_slice:ir: remove the row``), so the row is removed. The static drop items pass:
   0.53114 % (at most 0.8), 3.72 mV at gate_clock_10813 (23.922, 52.65)
   0.50186 % (at most 0.8), 3.51 mV at gate_clock_10813 (23.922, 52.38)

slack and clocks stay open on their rows::

   setup/func/SS: -0.082987 ns, u_lookup/s2_fixed_way[2]$_SDFF_PP1_/QN to
   u_pending/g_entry[7].u_payload_gate.u_icg_split3/ENA; 927 of 15410 endpoints miss
   port_skew/func/SS/clk_cache: 0.05299 ns (at most 0.0469), u_evict.swb_data[12] at 0.4764,
   mean 0.4234; 11 of 1223 port registers over

rtl is open on its ``tool:`` row. The worst path is now the commit path that run 41's RTL
takes off the clock gates. A rebuild started by mistake in run 40's folder afterwards
rewrote its stages up to the tree; the final database, GDS and SPEF that sign-off read were
not touched, and no layout picture was drawn.
