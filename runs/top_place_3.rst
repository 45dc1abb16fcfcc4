Top placement 3: reset chain, lanes kept apart, registered install response
===========================================================================

Top placement 2 left three RTL faults at the top of its report. This run is
the first with the RTL changes that answer them:

- The cache reset reaches the channels through a chain of reset stages, one
  ``slc_reset_pipe`` in every channel. Lane k adds 4 - k stages of its own, so
  every channel and slice leaves reset 4 cycles after the hub, and no hop of
  the chain is longer than one slice and its channel. The return registers
  have no reset, since the slice's own reset clears what they copy.
- Each ``slc_channel`` stays a module of its own in synthesis
  (``SYNTH_KEEP_MODULES``), so no register is shared between lanes.
- ``slc_rsp_return`` registers the install response to the buffer, and the
  buffer's return delay line is one stage longer.

The regions now hold each register where neither end of its hop is more than
800 um away. The forward registers of lane 3 sit in the channel of lane 2
and the return registers of lane 3 in that of lane 1. Every region is made
of the rows inside it, and members that global placement leaves outside are
pulled to the nearest row of their region before repair.

Flop count per channel in the netlist, from ``1_synth.v``:

.. list-table::
   :header-rows: 1

   * - Channel
     - Flops
     - Reset stages
     - Configuration and injection flops
   * - ``g_lane[0].u_channel``
     - 400
     - 4
     - 5
   * - ``g_lane[1].u_channel``
     - 399
     - 3
     - 5
   * - ``g_lane[2].u_channel``
     - 398
     - 2
     - 5
   * - ``g_lane[3].u_channel``
     - 397
     - 1
     - 5

Tool lines (``make place-top``, global placement stage)::

  regions: forward registers by lane in channels 0 1 2 2, return registers in channels 0 0 0 1
  regions: channel 2, 887 registers, 322.7 um2 of 1195.5 um2 rows (27%), bands 30 um
  [INFO GPL-1014] Final placement area: 16394.41 (+74.63%)
  regions: 1540 registers moved into their regions
  [INFO RSZ-0038] Inserted 15229 buffers in 2741 nets.
  worst slack max -1249.84

Diagnosis. The reset, the merged registers and the path into the slot state
are gone from the report. The worst paths now lie inside ``u_wbuf``: from
``install_slot`` through the read port decision into ``install_slot`` and
the slot state, with 14 repeaters on them (-1,249.8 ps). Of the buffer's
10,544 cells, 5,441 stood east of the hub in the bands beside ``u_slice0``.
The hub was 160 um wide for 54% utilization of the synthesized cells, but
the scan flops, the routability inflation of global placement (+44%) and its
density of 0.6 did not fit, so the placer spread the buffer along the bands.

Fix. The floorplan counts every flop at the size of its scan flop and sizes
the hub for 40%, which makes it 222.4 um wide (top placement 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 2, layout C
     - This run
   * - WNS after electrical repair at global placement
     - -1,393.6 ps
     - -1,249.8 ps
   * - Worst path
     - cache reset to lane 3 channel
     - buffer slot pick to slot state
   * - TNS
     - not measured
     - -346.4 ns
   * - Violating endpoints
     - not counted
     - 1,282
   * - Buffers inserted by electrical repair
     - 11,673
     - 15,229

What failed or went unchecked: the run was stopped in the scan stitch, so
there is no legalized database. The timing-driven mode of global placement
was not run.
