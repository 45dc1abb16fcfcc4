Slice route 7: tie cells, repair from route parasitics, and port register skew
==============================================================================

Run 20 starts from the legalized database of run 16, as runs 17 to 19 did,
with the tree stage of commit 38ba29a. It answers three findings of the
second whole sign-off run on run 17 (``runs/slice_signoff_2.txt``): the slew
of the tie nets, the crash of run 19 in the tree stage, and the setup miss
at SS. The port register skew that sign-off also failed was diagnosed, and
two runs that tried to cure it in the tree stage (runs 21 and 22) were
stopped.

Tie cells
---------

383 of the 467 slew findings of run 17 lay on one net in ``u_out``. One
TIELOx1 drove 375 inputs of the check-bit decoders of both words, where the
kept module boundary leaves constant inputs, at 1.09 ns against the 0.32 ns
limit::

  u_out/g_word[1].u_decode/_355_/A    0.320000    1.087864   -0.767864 (VIOLATED)

The tree stage now gives every load a tie cell of its own beside it
(``repair_tie_fanout``) before the tree is built::

  [INFO RSZ-0042] Inserted 376 tie TIELOx1_ASAP7_75t_L instances.

Most of the other 84 findings, 0.32 to 0.42 ns, were clock gate enables. The
global route stage now repairs slew with a 20% margin, and found 198 such
pins on its parasitics.

Tree stage repair
-----------------

The tree stage writes the global route's parasitics per corner and reads
them back over placement estimates before it repairs, so that untouched nets
keep the route's values. No route is left behind; run 19 crashed in the
router's incremental update after the same repairs. Run 20 (six threads)::

  cts_routed slow: setup -268.0 ps, tns -126285.1 ps, hold -139.4 ps
  cts_routed fast: setup 173.9 ps, tns 0.0 ps, hold -101.9 ps
  [INFO RSZ-0094] Found 1217 endpoints with setup violations.
  [INFO RSZ-0046] Found 3579 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4033 hold buffers.
  cts slow: setup 0.1 ps, tns 0.0 ps, hold 23.7 ps
  cts fast: setup 239.7 ps, tns 0.0 ps, hold 15.0 ps
  cts: cells 39408, SLVT 20.4%, cell area 5626 um2, hold buffers 2.0% of it

The stage took 47 minutes, against more than two hours of repair in run 18.
Most hold misses were at scan inputs (the worst at
``u_evict.swb_data[47]$_DFF_P_/SI``, -138.9 ps).

Global route stage
------------------

The fresh resistance-aware route of run 20 had no overflow. On its
parasitics setup read -142.8 ps before repair, and the stage's own repairs
(41 minutes) ended as follows::

  global_route slow: setup -142.8 ps, tns -33799.3 ps, hold 17.5 ps
  global_route fast: setup 221.2 ps, tns 0.0 ps, hold -5.0 ps
  [WARNING RSZ-0062] Unable to repair all setup violations.
  global_route_repaired slow: setup -52.1 ps, tns -2284.8 ps, hold 30.1 ps
  global_route_repaired fast: setup 248.6 ps, tns 0.0 ps, hold -0.8 ps

So the parasitics read back in the tree stage were optimistic by about
140 ps for the nets that the repairs had changed, whose values were
placement estimates. The worst endpoints are the data inputs of the data
SRAMs (``u_data/g_data[6].u_data_sram/u_macro/wd_in[71]``), whose clock is
hung 50 ps early. Run 17 reached -123.3 ps at the same point.

.. list-table::
   :header-rows: 1

   * - Point
     - Run 17
     - Run 20
   * - tree stage, SS setup / FF hold (stage's own parasitics)
     - -9.9 ps / -45.0 ps (placement)
     - +0.1 ps / +15.0 ps (route values read back)
   * - global route, before repair
     - -305.9 ps setup
     - -142.8 ps setup
   * - global route, after repair
     - -123.3 ps setup, +4.5 ps hold (FF)
     - -52.1 ps setup, -0.8 ps hold (FF)
   * - hold buffers
     - 1,585 (1.99% of cell area)
     - 4,075 (2.0% of cell area)

Port register skew
------------------

Sign-off wants every register on a port path within 5% of the period
(46.9 ps) of the mean clock arrival at every corner. Run 17 had 407 of 1,138
over at SS. Its final database was read with its SPEF at SS, and each port
register (the registers that an input reaches, or that reach an output,
through logic alone, 1,337 by our count) was listed with the driver of its
clock pin (a diagnostic script outside the flow). In 20 ps bins against the
mean (494.5 ps)::

  -100 clkbuf_leaf_*_clk_regs 161        20 u_evict.u_bus_gate.u_icg*       32
   -80 clkbuf_leaf_*_clk_regs 64         20 u_out/u_response_gate.u_icg*    51
   -80 u_in.u_input_gate.u_icg* 13       40 u_broken/g_set[*].u_set_gate   144
   -60 clkbuf_leaf_*_clk_regs 53         40 u_evict.u_bus_gate.u_icg*       43
   -60 u_in.u_input_gate.u_icg* 103      40 u_out/u_response_gate.u_icg*   88
   -40 u_in.u_input_gate.u_icg* 26       60 u_evict.u_bus_gate.u_icg*      111
   -20 u_broken/g_set[*].u_set_gate 356  80 u_broken/g_set[*].u_set_gate     8
   -20 u_in.u_input_gate.u_icg* 65

The ungated registers, which the tree stage balances against the gated ones
on placement parasitics, arrive 60 to 100 ps early after routing, and the
registers behind the writeback bus and response gates 20 to 80 ps late. The
same count on the global route of run 17 (its own parasitics, not the final
extraction) gave the same clusters within about 20 ps, so the clock steps
can be judged on route parasitics.

Run 21 moved the tree's clock steps (the register tree's join, the SRAM
clocks, the input gates, and the writeback, response and broken-mark gates
held to the mean) onto the route's parasitics, with the router kept in its
incremental mode and the parasitics estimated again after each move. Each
estimate took 8 to 11 s, and a gate's climb took about 1.5 minutes, so the
112 gates would have needed nearly three hours. It was stopped in the input
gates. Run 22 moved every gate of a group up one level at a time and
estimated once for all of them. The gates then shared their upper nets,
each move made those nets slower, and most moves were undone: 11 of the 16
input gates ended 30 ps later than they started and none at the target, and
the writeback gates likewise. It was stopped in the broken-mark gates.
Neither change was kept.

On the route's parasitics the gated registers of the port gates arrived 100
to 140 ps after the mean (580 to 620 ps against 480 ps) before any move,
while the builder balances the gates' clock pins, not their registers. The
cure belongs in how the tree is built around the gates, not in moving pins
afterwards.

Detailed route and sign-off of run 20
-------------------------------------

Detailed routing ended with no violation. On its extraction setup read
-66.8 ps (241 endpoints, TNS -3.454 ns) and hold -5.3 ps at FF, so the ECO
stage of 38ba29a, which stops above 200 failing endpoints, ran no round. The
whole sign-off run on that final database (``runs/slice_signoff_3.txt``,
recorded in ``runs/signoff.csv``) ended SIGNOFF FAIL with 23 checks passed,
one more than run 17:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17 (slice sign-off 2)
     - Run 20 (slice sign-off 3)
   * - slack
     - -81.5 ps setup at SS (326 endpoints), hold met
     - -66.8 ps setup at SS (240 endpoints, TNS -3.454 ns), -5.3 ps hold at FF (one endpoint)
   * - electrical
     - 467 slew pins at SS
     - 27 slew pins at SS (worst 0.361 ns), and ``scan_in[4]`` reaches a flop with no buffer
   * - clocks
     - port register skew 90.9 ps (407 of 1,138 over at SS), clock pin slew 154.7 ps at TT
     - port register skew 98.7 ps (664 of 1,138 over at SS); clock pin slew passes
   * - gatesim
     - 23 of 24 (scan run)
     - 24 of 24
   * - rtl
     - open, ``tool:`` row
     - open, ``tool:`` row

The clock pin slew passes because the gates are now split by span as well
as by count (run 17's ``u_out/u_stage_gate`` drove 14 registers over 72 um).
Gate simulation passes since the top's checks are off in test mode. The
scan stitch connects a scan input straight to its first flop when the port
has no buffer, and in run 20 no hold buffer landed on ``scan_in[4]``.

The gates of run 20's final database were read with its SPEF (a diagnostic
script outside the flow): the median clock pin of the 553 gates arrives at
434.8 ps, the gate adds 33.0 ps, and its latest register follows 0.9 ps
later, against a median register arrival of 470.7 ps. The gates themselves
are balanced. The port registers behind the writeback bus gates arrive at
about 523 ps and those behind the response gates at about 518 ps, while the
input gates, hung on placement parasitics, sit at 394, 416 and 452 ps in
three groups.

ECO rounds on run 20
--------------------

The ECO stage now also runs for an input port without a buffer and for up
to 300 failing endpoints, and leaves buffer removal out. A first round on a
copy of run 20's routed database stopped with a segmentation fault in the
slew estimate of buffer removal (``rsz::Resizer::estimateSlewsAfterBufferRemoval``).
Without buffer removal, and with a slew repair (``repair_design``) ahead of
the setup repair, the round took setup on the routed parasitics from
-66.8 ps (241 endpoints) to -18.9 ps (14 endpoints) and hold to +10.1 ps
with 10 buffers, and rerouted 442 nets with no violation. On the new
extraction, though, setup read -109.6 ps::

  eco_after slow: setup -109.6 ps, tns -2770.4 ps, hold 25.1 ps
  eco_after fast: setup 229.8 ps, tns 0.0 ps, hold 9.9 ps

The worst path ends at a data SRAM input through two long-wire buffers that
the slew repair had put on a net from ``u_out``, with 160 ps of wire and a
362 ps slew at the pin after rerouting. The slew repair was taken out of the
round again.

The round of commit 86936df (port buffer, setup and hold repair, no slew
repair) gave the same repair figures and rerouted 393 nets with no
violation::

  eco_after slow: setup -77.4 ps, tns -2015.5 ps, hold 26.1 ps
  eco_after fast: setup 228.8 ps, tns 0.0 ps, hold 9.6 ps

The worst slack is 10.6 ps below the routed database's, and the total 1.4 ns
better. Its worst paths run from ``u_data/stage3_select`` through the check
decoders of ``u_out`` and back to ``u_data/current_syndrome``, a loop across
the slice that the ECO's reroutes lengthened. This is the slice's layout on
record. Its whole sign-off run (``runs/slice_signoff_4.txt``, recorded in
``runs/signoff.csv``) is summarized below.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20, no ECO round (slice sign-off 3)
     - Run 20 with the ECO round (slice sign-off 4)
   * - slack
     - -66.8 ps setup at SS (240 endpoints, TNS -3.454 ns), -5.3 ps hold at FF
     - -77.4 ps setup at SS (123 endpoints, TNS -2.013 ns), hold met
   * - electrical
     - 27 slew pins at SS, ``scan_in[4]`` without a buffer
     - 27 slew pins at SS (worst 0.364 ns), port buffers pass

rtl check with signoff 1.6d
---------------------------

``signoff run signoff/slc_slice.toml -D slice_dir=... --only rtl`` on run
17's final database with the command's version 1.6d gave the same result as
before (3 of 6 items, 1,756 of 5,461 registers differing, 567 and 562
registers without a partner), and so did the whole run on run 20 (1,755
registers), so the ``tool:`` row stays.
