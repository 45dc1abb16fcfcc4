Top placement 2: lane regions
=============================

Run 1 left each lane's crossing registers in the hub, with a millimetre of
wire between them and the pins of slice 3. This run gives every lane a
placement region (``flow/slc_top/regions.tcl``), made in the global placement
stage because the scan swap replaces the flops. The slices are the views
written at the same time as the slice's current placement (345.978 x
116.91 um), so the die grew to 1,586 x 135 um. The netlist is the top's
synthesis of run 1, and global placement is still for wire length and
congestion only.

Three layouts of the regions were placed and judged after ``repair_design``
with ideal clocks, before any detailed placement:

- A. Forward and return registers of lane k, and stage k of the writeback
  chain, in the channel west of slice k and 30 um of the bands beside it.
- B. As A, with the return registers left free.
- C. As A, with the return registers of every lane in lane 0, the channel
  between the hub and ``u_slice0``.

In A the worst path runs from the return register of lane 3 through
1,060 um of repeaters into the response routing and the buffer's slot state::

  g_lane[3].u_channel.response_valid$_SDFF_PN0_/QN  84.7
  ... 21 x BUFx6f_ASAP7_75t_L                      929.0
  u_rsp_return/_2213_/Y (OA222x2_ASAP7_75t_SL)    1270.9
  u_wbuf/slot_state[9]$_SDFFE_PN0P_/D             2482.2   slack -1610.9

In B the free return registers land anywhere along the strip, since each
has one slice pin on its input and one hub net on its output. ``maint_req``
of lane 3 went to its own channel, 1 mm from the switch that reads it
(-1,823.8 ps). C is the one kept. The forward hop of lane 3 (switch register
to channel) read -144.7 ps after ``repair_design`` alone, and that of lane 2
+325.3 ps, so the regions do what they were meant to.

Tool lines of C (``make place-top``, five threads)::

  regions: lane 0, 435 instances, channel from x = 161.08 um
  regions: lane 3, 438 instances, channel from x = 1229.15 um
  regions: 600 return registers in lane 0
  regions: 7 writeback chain registers have no slice in their fan-in and stay free
  [INFO GPL-1005] Routability final weighted congestion: 1.2305
  [INFO RSZ-0038] Inserted 11673 buffers in 1945 nets.
  worst slack max -1393.60

Diagnosis of C. With the crossing registers where the plan puts them, the
worst paths are no longer placement faults:

- The synchronous cache reset leaves ``u_cache_reset_sync`` in the hub and
  reaches every register of the channels in the same cycle: -1,393.6 ps at
  ``g_lane[3].u_channel.maint_slot``, -950.9 ps at the return registers.
- Synthesis merged registers that are equal in every lane. One
  ``g_lane[2].u_channel.cfg_clear_broken`` drives all four slices through a
  BUFx24 (-1,040.3 ps at ``u_slice0/cfg_clear_broken``, whose view asks for
  360 ps inside the slice), and the same holds for the other configuration
  and injection registers. The four second stages of ``u_reset_pipe`` are one
  flop, which misses ``u_slice3/rst_n`` by 828.4 ps.
- The path from a return register through ``u_rsp_return`` into the buffer's
  slot state has about 1.4 ns of logic and wire in the hub (-716.5 ps).

None of these can be placed away. They need one register per lane in each
channel (kept apart in synthesis, for example by keeping ``slc_channel`` as
a module), the reset pipelined into each channel, and a register between
the response routing and the slot state.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - A
     - B
     - C
   * - Stage of the figure
     - detailed placement and setup repair
     - electrical repair after global placement
     - same
     - same
   * - WNS, ideal clocks
     - -1,928 ps
     - -1,610.9 ps
     - -1,823.8 ps
     - -1,393.6 ps
   * - Worst path
     - hub to slice 3 pins
     - lane 3 return to slot state
     - lane 3 maint_req to switch
     - cache reset to lane 3 channel

Timing-driven global placement was tried once more, on layout A with
``-keep_resize_below_overflow 0`` on two threads. Its first timing pass, the
virtual repair and rebuffering of 46,881 pins, finished in about 10 minutes
without the abort of run 1. The run was stopped at that point for time, so
whether the mode holds to the end on this design is not known.

What failed or went unchecked:

- Detailed placement of C did not finish. Legalization with the regions ran
  41 minutes in one thread with no output and was stopped, so there is no
  legal database, no setup repair and no hold figure for this run, and
  ``reports/timing_func.txt`` was not written. Before it, 186 members of lane
  0, 74 of lane 1 and 59 of lane 2 lay outside their regions after global
  placement (lane 3 none), which the legalizer must move in.
- ``runs/top_place.png`` shows the global placement of C (after the scan
  stitch), not a legalized one.
- The run used ``make place-top FLOW_THREADS=5`` with ``-o`` on the top's
  netlist and on the slice's views and scan database, so that the slice was
  not rebuilt from the RTL that changed since.
