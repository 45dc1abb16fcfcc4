Top placement 9: the class table's outputs in two channel stages
================================================================

This run starts from a new synthesis of the top with the RTL changes below and
the slice views of top placements 6 to 8. The bench passed on both levels with
them (``signoff run --only lock,design,bench``), and so did ``make
signoff-own``.

In top placement 8 everything beyond -47 ps was the configuration bundle of
lanes 2 and 3. We read the path's cell locations on that database. The bundle
starts in ``u_class_table`` near the west end of the hub, crosses the strip in
the north band and ends in channel 2, 900 um away. The synchronous-reset gate
of ``cfg_mig_start`` stood in the band over slice 2, 45 um east of its
register, and the clock gate's enable has a setup time 53 ps longer than a
flop's::

  u_class_table/slice_config[27]$_SDFF_PN0_/QN        74.0   23.5     62.9
  wire9772/Y                                         384.3  128.8    411.5
  g_lane[3].u_channel/_779_/Y (AND3x4)              1019.5  128.5    979.2
  g_lane[3].u_channel/cfg_mig_start$_SDFF_PN0_/D     974.1   71.8   1010.2   slack -137.3

The RTL changes are these:

- Each channel carries the class table's outputs (the migration bundle and the
  CLEAR_BROKEN and INJECT commands) in two stages. The ``hub_`` registers are
  placed in channel 0, at the hub end of the lanes, and the ``cfg_``
  registers stay with the lane's other forward registers. The ``hub_`` pulse
  registers take the hub's own reset through a new channel port
  (``hub_rst_n``). The ``cfg_`` stage has no reset and no clock gate, so only
  repeaters stand on the hop between the stages.
- The class table's remap view takes a commit from ``slice_config``, a cycle
  after the active table, instead of from the transfer.
- The assertion ``start_before_new_set`` in ``slc_top`` checks the order on
  every lane.

The order works out as follows. For a commit accepted in cycle n, the pulse
is in ``slice_config`` at edge n+1, in the ``hub_`` stage at n+2 and at the
slice pins at n+3, and the slice samples it at n+4. The view takes the new
entry at n+2, and the first request remapped under it passes the switch
register at n+3 and the crossing register at n+4, so the slice samples it at
n+5. The pulse keeps its lead of one cycle. Without the view held back, the
two would reach the slice at the same edge, which the slice still serves
correctly, since its walker is active from the cycle after the pulse's edge.
A request remapped in cycle n+1 carries the old entry in both sets, which is
right at any time. The migration's end is unchanged.

The flow change is one rule in ``flow/slc_top/regions.tcl``. The ``hub_``
registers and ``u_hub_config_gate`` of every lane join the region of channel
0.

A first version of the change carried only the migration bundle. At global
placement of that run, the bundle had left the worst paths of lanes 2 and 3,
and the CLEAR_BROKEN and INJECT registers led them, on the same 900 um hop
from the class table::

  u_class_table/inject_double$_DFFE_PP_/QN            89.3   22.9    156.8
  g_lane[2].u_channel/cfg_inject_double$_DFF_P_/D    975.3   71.8   1107.2   slack -236.8

The commands were therefore given the same two stages, and that run was
stopped (by its process id) during scan stitching. No request is timed against
a command, because each command crosses the table handshake. The rest of this
record is the second run.

Tool lines::

  regions: forward registers by lane in channels 0 1 2 2, return registers in channels 0 0 0 1
  regions: channel 0, 1029 registers, 373.2 um2 of 1565.1 um2 rows (36% with repair allowance), bands 40 um
  settle: 7568 of 7568 cells moved onto rows (2942 off the rows, 4626 east of the hub), 1851 in their driver's band, 132.0 um on average, 838.9 um at most, 0 without room
  [INFO RSZ-0038] Inserted 14144 buffers in 2584 nets.
  scan_stitch: slc_top 8 chains of 2068 to 2072 own flops, 32 lockup latches, parities 00000011, 73891 um of chain wire
  worst slack max -762.77
      final |      61 |     904 |      196 |      1 |    64 |    +0.0% |    0.134 |   -16720.0 |        0.0 |      0 | u_wbuf/install_slot\[0\]$_SDFFE_PN0P_/D
  worst slack max -51.27
  tns max -690.85
      final |       5 |      68 |       17 |      0 |    22 |    +0.0% |    0.058 |   -16720.0 |        0.0 |      0 | u_port3/u_request_queue/count\[1\]$_SDFFE_PN0P_/D
  worst slack max -34.20
  tns max -393.17

The last three lines are a second pass of the setup repair stage on its own
output (``8_detail_place_2.odb``, 8 minutes), as in top placements 7 and 8.

After the second pass, 29 endpoints fail, against 66 in top placement 8, and
the worst is -34.2 ps, within the target of -47 ps. The configuration bundle
has left the list. Its worst path (``hub_old_base`` to ``cfg_old_base`` of
lane 3) has 48.4 ps of slack, and the pulse has 96.0 ps in lane 2 and 54.8 ps
in lane 3. The class table's hop to channel 0 has more than 300 ps of slack.

What is left is the forward data of lanes 2 and 3 (``sreq_wdata`` and
``sreq_wstrb``, 24 of the 29 endpoints) and five buffer slot registers at
-5.4 ps or better. The data
path runs from the switch register in the hub through the south band, and its
last repeater stands over slice 1, 125 um west of channel 2, so the last hop
adds about 50 um of vertical wire into the channel and costs 68 ps. After the
first pass::

  g_lane[3].u_switch/out_request[40]$_DFF_P_/QN      167.6   50.8     73.2
  g_lane[3].u_channel/wire3636/Y                     849.6    1.4    852.0
  g_lane[3].u_channel/sreq_wdata[24]$_DFF_P_/D       974.1   53.2    920.6   slack -51.3

Both repair passes end with positive slack in their own view (``final``
lines), and the loss comes afterwards. The buffers that repair puts over a
slice are moved to the bands (28 cells, 38.5 um on average, in the second
pass), and legalization follows. Keeping repair's buffers off the slices, or
placing the last repeater of each forward bus in the channel's band, is the
next step for these paths.

At global placement the synchronous-reset gates of ``sreq_valid`` and
``swbc_done_valid`` of lanes 2 and 3 also stood in the bands, up to 45 um
from their registers (-129.3 ps into lane 3's ``sreq_valid``). After repair
they are no longer among the failing endpoints, so no flow rule was added for
them.

Worst path of each lane after the second pass:

.. list-table::
   :header-rows: 1

   * - Lane
     - Into the slice
     - Into the channel registers
     - Out of the channel registers
   * - 0
     - 211.7 ps (``rst_n``)
     - 366.7 ps
     - 211.7 ps
   * - 1
     - 127.6 ps (``rst_n``)
     - 232.4 ps
     - 127.6 ps
   * - 2
     - 128.4 ps (``rst_n``)
     - -29.4 ps (forward data)
     - 57.6 ps (``cfg_old_log2``)
   * - 3
     - 12.2 ps
     - -34.2 ps (forward data)
     - 0.4 ps (return to port 2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 8, second pass
     - Legalized
     - After setup repair
     - Second repair pass
   * - WNS
     - -137.3 ps
     - -762.8 ps
     - -51.3 ps
     - -34.2 ps
   * - TNS
     - -1.5 ns
     - -226.7 ns
     - -0.69 ns
     - -0.39 ns
   * - Failing endpoints
     - 66
     - not measured
     - 79
     - 29
   * - Hold, ideal clocks
     - -26.4 ps
     - not measured
     - -26.3 ps
     - -26.3 ps
   * - Cells
     - 67,766 (23.0% SLVT)
     - not measured
     - 69,561 (21.8% SLVT)
     - 69,604 (21.8% SLVT)
   * - Worst path
     - lane 3 migration start
     - not measured
     - lane 3 forward data
     - lane 3 forward data

The assertion was checked on three broken copies, each run in the remap test
and two random tests (seeds 4 and 5). It stays silent, as it should, when the
view takes the commit at once (pulse and first request at the same edge), and
when the channel holds the pulse one stage longer with the view held back.
It fires in all three tests when the view takes the commit at once and the
pulse is held one stage longer::

  [723000] %Error: slc_top.sv:785: Assertion failed in slc_tb.dut.g_lane[0].start_before_new_set: 'assert' failed.

The mutant and coverage run on the final RTL (``signoff run --only
lock,design,bench,coverage,mutants``) passed with 27 of 30 mutants caught, 18
of 20 control mutants, and 100% line and branch coverage.

What failed or went unchecked: hold was not repaired, since the clocks are
ideal. The timing rests on the slice views of top placements 6 to 8 and on
placement parasitics. The scan enable net is still unbuffered at this stage,
so the slew list holds its SE pins as in top placement 8. Gate-level
simulation was not run. The order of the pulse and the requests is checked by
the bench and the assertion only, and no formal proof covers it. The table
handshake is unchanged, so its proof was not rerun. The picture
(``runs/top_place.png``) shows the first repair pass.
