Slice route 9: timing ECO rounds on run 23 (runs 24 and 25)
============================================================

Run 23 (``runs/slice_route_8.rst``) signed off with -73.3 ps of setup at
SS on 83 endpoints, seven pins over the 0.32 ns slew limit, 33 port
registers more than 46.9 ps from the mean clock arrival and one clock pin at
64.4 ps of slew at TT. Its routed database was read again with its own
extraction, which gave the same worst slack as the sign-off command, and the
misses were traced.

Diagnosis
---------

The 83 failing endpoints start at five registers only::

  u_data/stage3_select[7] and [6]   15 endpoints, -73.3 ps, 306 to 335 ps of setup to spare on their own inputs
  u_lookup/from_w2[0]               64 endpoints, -29.0 ps (the stage-2 row gate enables)
  u_data/current_syndrome[6], [8]    4 endpoints, -9.0 ps (SRAM write data)

- ``stage3_select[4:7]`` hang on ``clkbuf_leaf_34_clk_regs``, which stands
  158 um east of its driver at the end of a wire with 186 ps of slew, and is
  the latest leaf of the register tree: the registers are clocked at 517 ps
  at SS. The syndrome registers that they feed are on the early branch, at
  371 ps. The path itself is already SLVT from the first gate on, through the
  read chain along the macro row and the syndrome tree.
- The gate enables of ``u_stage2_row_gate``'s 64 clones come from one
  register through a chain of LVT and RVT gates (an INVx3 with a fanout of
  8, AND5, AND4, OR5 and AO211), which take about 500 ps.
- The write-data paths run from the syndrome registers through the check
  decoders to the data SRAMs about 200 um east, and meet an SRAM clock that
  is hung early on purpose.
- The worst slew pins are long signal nets in ``u_data`` (0.449 ns at
  ``place4630/A``, where a BUFx12f drives 32 fF of wire past three loads),
  and the clock feed of one SRAM (0.3345 ns at ``sram_clock_9/A``, a 195 um
  wire from the root that is part of that SRAM's clock arrival).
- The clock pin over 60 ps at TT (``stage3_data_forward``) is the far end of
  ``clkbuf_leaf_33_clk_regs``'s net, whose five loads span 77 um.

Change
------

A new stage, ``flow/scripts/timing_eco.tcl``, runs twice after the first
ECO round, as ``11_2_timing_eco`` and ``11_3_timing_eco`` (``make
timing-eco-slice``). Each round reads the previous round's own extraction,
with TT loaded beside SS and FF:

1. It swaps cells on paths within 10 ps of failing at SS to their SLVT twins
   where the twin has the same width, so that no wire changes. Clock gates
   and cells with less than 15 ps of hold on their output are left, and a
   round that takes hold below 5 ps, or below where it stood, is taken back.
2. It moves a register that launches a failing path, and has setup to spare
   on its inputs, onto the nearest clock net within 40 um that arrives
   earlier by at least the miss plus 10 ps and at most the spare.
3. It gives each register, gate or macro clock pin over 59.5 ps at TT a
   BUFx4 of its own, fed from the same net.
4. It repairs hold with a 10 ps margin.
5. It gives each signal pin over 0.32 ns a repeater of the driver's cell
   halfway along its net, with every load beyond that point behind it.
   Clock nets are left to the tree stage and reported.
6. It legalizes new and resized cells with every other cell locked, destroys
   the wires of every net whose pins changed or moved, and routes them
   again incrementally. A marker stops the stage.

A round that finds only threshold swaps to do writes its database without
routing. Setup is not repaired by buffering, since the nets that a round
changes have no parasitics until they are routed.

Runs
----

``make FLOW_THREADS=6 build/slc_slice/11_3_timing_eco.odb`` with
``11_1_eco.odb`` held by ``-o``, on copies of run 23's folder. The first
round was tried four times (run 24) before the version above (run 25):

- With the stock electrical repair for the slew pins, its long-wire buffers
  rerouted into an SRAM write-data pin with 417 ps of slew, and setup ended
  at -69.6 ps.
- A BUFx2 halfway along the SRAM clock feed clocked that SRAM 100 ps later
  (-30.7 ps on its read path). Moving the feed's load buffer toward the
  driver, or a BUFx4 at 88% of the way, did not lower the feed's slew
  (334.5 to 337.1 and 336.0 ps).
- A BUFx4 repeater behind a BUFx24 cost a write-data path 22 ps, and a
  repeater that took only the pin over the limit left the driver's wire
  running past it to two SRAM pins (364.7 ps).

Run 25's first round::

  timing eco: SLVT round 1, 221 cells, setup -47.2 ps at SS (6 endpoints), hold 27.4 ps at SS and 9.4 ps at FF
  timing eco: u_data/stage3_select[7]$_SDFF_PP0_ moved from clknet_leaf_34_clk_regs to sram_clock_6_net, 17.4 um away (missed by 47.2 ps, 116.5 ps to spare)
  timing eco: 1 clock pins of gate_clock_38927_net over 59.5 ps get a buffer at (6.048 70.74)
  timing eco: u_data/place4630/A at 449.1 ps gets a BUFx12f_ASAP7_75t_SL halfway along u_data/net4632, at (203.8 68.8), for 3 loads
  timing eco: sram_clock_9/A at 334.5 ps is on the clock net sram_feed_9_net, left
  timing eco: 39 nets routed again
  timing eco: 0 markers

Result
------

Timing of run 25's first round in a session with SS and FF and the
functional constraints (scan_en held at 0, as the sign-off command reads
them), against run 23 read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25, first round
   * - setup at SS
     - -73.3 ps, 83 endpoints, TNS -1.594 ns
     - +7.0 ps
   * - hold at FF
     - +10.1 ps
     - -31.6 ps, at input registers of ``u_in``
   * - signal pins over 0.32 ns
     - 6 (0.449 ns at worst)
     - 0
   * - clock nets with a pin over 59.5 ps at TT
     - 4
     - 0
   * - SRAM clock feed ``sram_clock_9/A``
     - 334.5 ps
     - 338.0 ps, left
   * - cells, SLVT
     - 38,991, 21.8%
     - 39,009, 22.4%

The setup misses are gone: the three select registers now start at the
SRAM clock buffers' 409 and 439 ps, and the gate enables' chain is SLVT.
The hold misses come from the BUFx4 that three gates of the input registers
got for a clock pin slew between 59.5 and 60 ps at TT: it clocks their
registers later, which also brings them nearer the mean arrival that the
port budgets refer to.

The second round repaired that hold in its own session (+10.1 ps at FF
before routing), but its hold buffers
at the input pins on the west edge made 328 nets to route again, and its
detailed route went from 2,040 markers to 435 in 14 iterations of about
3 minutes; it was still running when the session's work was committed. So
the final stage still reads the first ECO round, and run 23 stays the
layout on record. The rounds' own reports time the scan paths at the
functional period, since the flow leaves the test pins free for hold
repair: the second round began at -21.6 ps by its own count, on such a
path, where the functional reading gives +7.0 ps.

What was not run or stays open: no final database, GDS, views or sign-off
run of run 25; the SRAM clock feed's slew, which belongs to the tree stage
(a feed repeater whose delay keeps the SRAM's arrival); the port register
skew, which the input gates' buffers address but which was not measured;
a swap round's take-back, which compares against the hold before the round
even where hold repair follows; and the round's slew at TT, which takes the
larger of the rising and falling edges where the sign-off command reads the
rising edge at a clock pin, so that the three input gates at 59.5 to 60 ps
may be within the command's limit.
