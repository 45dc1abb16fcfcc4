Slice route 10: one timing ECO round that meets the slice's limits (runs 26 to 28)
===================================================================================

Run 25's first timing ECO round (``runs/slice_route_9.rst``) met setup and
the signal slew limit, but left -31.6 ps of hold at FF at the input
registers, and its second round did not route. Three more versions of the
first round ran on copies of run 23's folder, each with
``make FLOW_THREADS=6 build/slc_slice/11_2_timing_eco.odb`` and
``11_1_eco.odb`` held by ``-o``. Each result below is the functional reading
of the round's own database and extraction (SS and FF, the constraints
without the test pins free), unless it names the sign-off command.

Run 26: rising edge and a stronger driver (not kept)
----------------------------------------------------

The TT clock slew was taken from the rising edge, which is the one that the
sign-off command judges, with no margin under 60 ps, and a clock net whose
only load was over the limit got a stronger driver instead of a buffer. The
three clock buffers of the input stage's gates went from BUFx8 to BUFx12.

- First round: setup +4.0 ps at SS, hold -11.5 ps at FF at the input
  registers. The rerouted net from ``gate_clock_38927`` to its gate, 96 um
  long, reached the gate's clock pin with 132.4 ps of slew at FF and 44.0 ps
  of wire delay, against 69.0 and 22.3 ps on run 23.
- Second round: the hold repair found 80 endpoints and inserted 89 hold
  buffers, some of them on the scan enable nets of 109 and 118 pins. Its
  detailed route stopped in the second optimization iteration with
  ``DRT-1231 Pin u_lookup/s2_wdata[14]$_DFF_P_/SE does not have access
  point``.

Run 27: sinks only, a feed repeater and a port skew repeater (not kept)
-----------------------------------------------------------------------

- The clock slew rule looks at register and macro clock pins only, the
  tree's sinks, which are what the sign-off command counts (6,017 pins).
  Only ``stage3_data_forward`` is over, and it gets its BUFx4 as before.
  The stronger driver rule is gone.
- An SRAM clock feed over the 0.32 ns slew limit (``sram_feed_9_net``, 226
  um from ``sram_feed_9`` to ``sram_clock_9``, 48.7 fF, 334.5 ps) gets a
  BUFx4 at 70% of the way, where an Elmore estimate keeps the SRAM's clock
  arrival.
  Measured: the slew at ``sram_clock_9/A`` went from 338.0 to 69.7 ps at SS,
  and the SRAM's clock from 433.5 to 442.9 ps.
- The port registers are those with a D pin in the fanout of a
  non-test input, or that start a path to an output other than scan_out:
  1,336 registers with a mean clock arrival of 432.0 ps at SS. Those more
  than 41.9 ps (46.9 ps less a 5 ps margin) before the mean and behind a
  gate with a clock net of its own get a repeater of the driver's cell
  halfway along that net. That found the 39 input registers behind the
  three gates of the input stage. The worst register that the sign-off
  command named on run 23, ``u_in.s0_wdata[104]``, is one of them.
- Result: setup +6.9 ps at SS, no signal pin over the slew limit, and no
  sink over 55 ps at TT. But the repeaters made the input registers 28.8 ps
  later at FF (285.6 against 256.8 ps at ``u_in.s0_wdata[75]``), and input
  hold fell to -14.6 ps.

Run 28: threshold voltage for the port registers (kept)
--------------------------------------------------------

The port skew rule now makes the gate's clock buffer its RVT twin of the
same width, and the gate too where that is not enough. No wire changes, so
the round's own parasitics stay valid and it measures the result at once:

  gate_clock_38930 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, its gate's earliest register now -38.6 ps from the mean
  gate_clock_38924 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, its gate's earliest register now -39.6 ps from the mean
  gate_clock_38927 from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, its gate's earliest register now -41.8 ps from the mean

They were at -50.4, -51.4 and -53.6 ps. The round then did the following:

- the same SLVT swaps as run 25 (221 and 13 cells);
- moved the same three select registers;
- put a BUFx4 at ``stage3_data_forward``;
- repaired hold (6 endpoints, 6 buffers);
- put repeaters on the five signal nets and the SRAM feed;
- routed 29 nets again, with 0 markers after the detailed route.

Its own report with the test pins free reads -31.8 ps at SS, on scan
paths timed at the functional period. The functional reading is +5.9 ps
setup at SS and +4.8 ps hold at FF. The final stage, the GDS and the routed
views were then built from this round with ``make FLOW_THREADS=6
final-slice routed-views-slice``, and its database is now the one that the
final stage reads by default (``SLICE_ROUTED``).

Sign-off
--------

``signoff run signoff/slc_slice.toml -j 10 --record`` on run 28
(``runs/slice_signoff_6.txt``) ends ``SIGNOFF OPEN``: 26 checks pass, and
rtl is open on its ``tool:`` row. Against run 23:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 23 (slice_signoff_5)
     - Run 28 (slice_signoff_6)
   * - setup at SS
     - -73.3 ps, 83 endpoints
     - +5.9 ps, ``current_syndrome[6]`` to ``g_data[6]`` ``wd_in[1]``
   * - hold at FF
     - +10.1 ps
     - +4.8 ps, ``u_out/s4_set[0]`` to ``stage3_data_forward``
   * - slew (0.32 ns)
     - 7 pins over at SS, worst 0.449 ns
     - none over; worst ``sram_clock_8/A`` at 0.3131 ns at SS
   * - clock pin slew at TT (60 ps)
     - 64.4 ps, one pin over
     - 52.3 ps at ``u_data/last_check_row[63]``
   * - port register skew at SS (46.9 ps)
     - 50.5 ps, 33 of 1,138 over (input registers early)
     - 44.0 ps at ``u_evict.swb_data[44]`` (late side), none over
   * - rtl
     - open, tool row (1,757 registers)
     - open, tool row (1,756 registers, 258 macro inputs, ``err_tag_broken``)
   * - cell area
     - 5,711.5 um2
     - 5,713.3 um2

Left as they are:

- Three SRAM clock feeds run close to the slew limit: ``sram_clock_8/A`` at
  0.3131 ns at SS, and ``sram_clock_7/A`` and ``sram_clock_6/A`` at 267 and
  196 ps by the round's own reading.
- The late side of the port registers (``u_evict.swb_data``) is 2.9 ps
  inside the window at SS.
- The second round, 11_3, is still written but not in the chain.

What was not run: a second timing ECO round on run 28, and the top on run
28's routed views.
