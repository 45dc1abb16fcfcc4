Top placement 8: registered port heads, slots decided ahead, repeaters in one band
==================================================================================

This run starts from a new synthesis of the top with the RTL changes below and
the slice views of top placement 6. The bench passed on both levels with them
(``signoff run --only lock,design,bench``), and so did ``make signoff-own``.

- Each port's request queue is a head register and a 2-entry tail. The head
  loads from the tail when the tail holds a request and from the requester
  otherwise, so its input select does not depend on the grant. The switch now
  sees the head straight from a flop, and the 3:1 select on the read pointer
  has left the cycle before edge 1. Only the head's clock enable and the
  tail's pointers wait for the port's own grant.
- Each switch decides its maintenance slot a cycle ahead from ``maint_req``
  and holds it in a register (``slot_cycle``), so the return wire from the
  channel ends at that register and no longer runs into the ports' grants.
- The error counters register every event as it arrives, before the sum.
- ``init_done`` passes one register in ``slc_top`` before the class table.
- The buffer picks its next AXI burst a cycle ahead, so the 32-slot pick
  ends in a register instead of in the slot state.

The slot register is safe because the slice takes a maintenance slot only
while it has maintenance work (``slc_slice_in`` loads ``in_maint`` only with
a pending pick). A slot now reaches the slice as early as 5 cycles after
``maint_req`` rises and as late as 4 cycles after it falls. That is still at
most one slot after the fall, since one slice's slots are 8 cycles apart, and
a late slot stays empty, as before. The slot phase is unchanged, so the
writeback beats keep their stages on the chain. The counter register delays
a count by one cycle, which no register read can observe, because every read
crosses the table handshake. Hit latency stays at 12 cycles, and the aligned
workload still moves 1000 lines per 1,000 cycles.

The flow change is in ``settle_cells`` (``flow/slc_top/region_fill.tcl``). A
cell over a slice whose driver also moves is settled after its driver, in
the band that its driver went to. Before, each repeater went to its own
nearest band. In top placement 7, lane 2's forward bus changed band three
times between the hub and channel 2::

  g_lane[2].u_channel/wire5151     392.1 um     1.6 um
  g_lane[2].u_channel/wire5149     598.1 um   130.4 um
  g_lane[2].u_channel/wire5148     736.9 um     1.6 um

Every crossing adds about 125 um of wire (about 150 ps) to a hop that is
already 730 um long. Re-settling the repeaters of lanes 2 and 3 of top
placement 7 from the middle of the strip put the whole chain in the north
band (``5020 in their driver's band``).

Tool lines::

  regions: forward registers by lane in channels 0 1 2 2, return registers in channels 0 0 0 1
  settle: 8954 of 8954 cells moved onto rows (2823 off the rows, 6131 east of the hub), 1989 in their driver's band, 185.7 um on average, 808.5 um at most, 0 without room
  [INFO RSZ-0038] Inserted 12600 buffers in 2415 nets.
  settle: 11426 of 11426 cells moved onto rows (11423 off the rows, 3 east of the hub), 9390 in their driver's band, 39.4 um on average, 172.1 um at most, 0 without room
  scan_stitch: slc_top 8 chains of 2045 to 2049 own flops, 32 lockup latches, parities 11110000, 73923 um of chain wire
  Total Placement Failures:          0
  worst slack max -547.99
      final |     119 |    1002 |      285 |      0 |    49 |    +0.0% | -120.381 |   -16840.4 |     -319.1 |      4 | g_lane\[3\].u_channel/cfg_mig_start$_SDFF_PN0_/D
  worst slack max -157.02
  tns max -1751.95
      final |       3 |      66 |       22 |      0 |    12 |    +0.0% | -137.095 |   -16864.3 |     -404.8 |      5 | g_lane\[3\].u_channel/cfg_mig_start$_SDFF_PN0_/D
  worst slack max -137.32
  tns max -1531.61

The last three lines are a second pass of the setup repair stage on its own
output (``8_detail_place_2.odb``, 8 minutes), as in top placement 7.

After setup repair, 91 endpoints fail, against 1,130 before. The switch
registers, the ports' read pointers (-1.9 ps at worst), the counters, the
response queues and ``ports_open`` have left the list. Buffer slot state
reads -21.5 ps (-81.2 ps before). Lane 2's forward data reads -32.3 ps
(-140.5 ps before).

After the second pass 66 endpoints fail. Every path outside the
configuration bundle of lanes 2 and 3 is within -47 ps (lane 2's forward
data at -41.4 ps, lane 3's at -39.4 ps, lane 3's slice pins at -7.4 ps), and
the buffer and the ports no longer fail.

What is left after the second pass:

- The migration start pulse of lanes 2 and 3 (-137.3 ps into lane 3's
  ``cfg_mig_start``, -91.5 ps into the config clock gates of lanes 2 and 3,
  -45.1 ps into ``cfg_new_log2``). The path below is from the first pass.
  It is one bit of ``slice_config`` from the class table, about 730 um to
  channel 2, and it ends in a synchronous-reset AND3 that stands away from
  its flop::

    wire9768/Y (BUFx16f)                              804.8
    g_lane[3].u_channel/_779_/Y (AND3x4)   slew 123.9  998.9
    g_lane[3].u_channel/cfg_mig_start/D               1029.9   slack -157.0

  It cannot take an extra register in the channel alone, because the pulse
  must reach the slice no later than the first request that carries the new
  set. A register for the whole configuration bundle in the class table, with
  the table's new set held back a cycle to match, is the next step.

Worst path of each lane after the second pass:

.. list-table::
   :header-rows: 1

   * - Lane
     - Into the slice
     - Into the channel registers
     - Out of the channel registers
   * - 0
     - 106.1 ps (``rst_n``)
     - 558.8 ps
     - 106.1 ps
   * - 1
     - 142.7 ps (``rst_n``)
     - 163.1 ps
     - 142.7 ps
   * - 2
     - 77.8 ps (``rst_n``)
     - -91.5 ps (config clock gate)
     - 77.8 ps
   * - 3
     - -7.4 ps
     - -137.3 ps (``cfg_mig_start``)
     - -7.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 7, second pass
     - Legalized
     - After setup repair
     - Second repair pass
   * - WNS
     - -140.5 ps
     - -548.0 ps
     - -157.0 ps
     - -137.3 ps
   * - TNS
     - -62.5 ns
     - -322.7 ns
     - -1.8 ns
     - -1.5 ns
   * - Failing endpoints
     - 1,130
     - 6,423
     - 91
     - 66
   * - Hold, ideal clocks
     - -25.9 ps
     - not measured
     - -26.4 ps
     - -26.4 ps
   * - Cells
     - 65,349 (26.2% SLVT)
     - not measured
     - 67,675 (23.0% SLVT)
     - 67,766 (23.0% SLVT)
   * - Worst path
     - lane 2 crossing register
     - writeback chain, stage 3 to 2
     - lane 3 migration start
     - lane 3 migration start

The mutant and coverage run on the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passed with 27 of 30 mutants caught, 18
of 20 control mutants, and 100% line and branch coverage. Both new assertions
(``tail_behind_head`` in ``slc_port`` and ``write_pick_ready`` in
``slc_wbuf``) were seen to fire in the random and AXI tests on a broken copy
of their module.

What failed or went unchecked: the target of -47 ps is missed by 90.3 ps,
by the configuration bundle alone, and WNS is 3.2 ps better than before,
while TNS fell from -62.5 ns to -1.5 ns. Hold was not repaired, since the clocks are ideal. The timing rests
on the slice views of top placement 6 and on placement parasitics.
Gate-level simulation was not run. The picture (``runs/top_place.png``)
shows the first repair pass. The slot, counter and ``init_done``
registers were checked by the bench only, and no formal proof covers them.
