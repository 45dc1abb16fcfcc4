Top placement 7: port queues, no hub region, a legalized top
===========================================================

This run starts from a new synthesis of the top with the changes below. The
bench passed on both levels with them, and the slice views are those of top
placement 6.

- Each port takes its requests into a 3-entry queue. ``req_ready`` is a flop
  computed from the queue's count and the credits, assuming no grant, so only
  the queue's read pointer, count and head flag wait for the switch.
- Each port repeats the arbitration of the four switches on their inputs and
  state and pops its queue on its own result. The grant no longer crosses the
  hub twice in one cycle. An assertion in ``slc_top`` compares the ports'
  grants with the switches' grants.
- The buffer's install grant comes from a register, and the buffer is not
  offered in the cycle after a grant. The return delay line is one stage
  shorter.
- Each channel's reset pipe has a stage of its own for the slice's ``rst_n``
  pin, and ``swbc_credit`` passes a second register that stands beside the
  slice pin.

The flow changes are these:

- The hub region is gone. Only the lane regions remain.
- ``settle_cells`` (``flow/slc_top/region_fill.tcl``) runs after global
  placement, after each repair and before legalization. It moves every cell
  that stands off the rows (over a slice or a macro halo, or hanging over a
  row end) to the nearest 5 um bin of rows outside the regions below 90% fill,
  a region member that stands outside its region into it, and a hub cell or
  port buffer that stands east of the hub back into the hub.
- In the flow constraints only, every path into a scan input or a lockup latch
  has a multicycle of 10 for setup and keeps its hold check. Each chain's hop
  from the end of the top's own segment back to slice 0 is about 1.1 mm and
  read -3,453.8 ps at 938 ps.
- The setup repair stage runs ``repair_design`` first, since the chains are
  stitched after the last electrical repair.

The swapped flops now keep their placement group in ``scan_swap.tcl``. At the
top this changes nothing, because the lane regions are made after the swap
(``0 kept in their placement groups``). The D inverters of region members join
by name.

Tool lines::

  floorplan: cells 9324 um2, hub 234.31 um, core 1689.93 x 133.38 um, die 1692.09 x 135.54 um
  regions: 4 cells in front of u_slice3/rst_n join lane 3
  settle: 5622 of 5622 cells moved onto rows (2458 off the rows, 3164 east of the hub), 117.3 um on average, 807.7 um at most, 0 without room
  [INFO RSZ-0038] Inserted 12579 buffers in 2410 nets.
  settle: 11395 of 11395 cells moved onto rows (11393 off the rows, 2 east of the hub), 37.1 um on average, 184.0 um at most, 0 without room
  scan_stitch: slc_top 8 chains of 2041 to 2044 own flops, 32 lockup latches, parities 10000000, 72799 um of chain wire
  Total Placement Failures:          0
  worst slack max -670.63
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -154.35
  worst slack min -25.86

Diagnosis of global placement. A first attempt filled the settle bins only to
60%, and the cells near the requester pins then moved 123 um on average. In
the second, 35 port buffers stood along the north band up to 330 um from their
pins, which put ``req1_valid`` at -891.0 ps. Both were fixed before the third
attempt, which this record describes. The switch grant loop is no longer among
the worst paths after electrical repair (-593.2 ps at the lane 3 error return,
which is only a long wire).

Legalization with the lane regions alone ended in 4 minutes with no failure
(an earlier try failed with ``DPL-0036`` on two cells that hung over the end
of a channel row, which ``settle_cells`` now also moves). The setup repair
stage took 19 minutes, and a second pass of the same stage on its own output
(``8_detail_place_2.odb``, 8 minutes) gained 14 ps.

What is left after the second pass (-140.5 ps, 1,130 endpoints):

- The switch registers (807 endpoints, -114.6 ps). The new 3:1 head select on
  the read pointer (``OA222``, about 150 ps with its fan-out) now stands ahead
  of the arbitration and the 5:1 select::

    u_port0/u_request_queue/read_pointer[0]/QN        70.7
    u_port0/u_request_queue/_1377_/Y (OA222x2)        227.4
    g_lane[1].u_switch/_1664_/Y (OR3x1)               638.6
    g_lane[1].u_switch/out_request[31]/D              996.3   slack -114.6

- The forward crossing registers of lanes 2 and 3 (84 endpoints, -140.5 ps).
  The hop from the hub to channel 2 is about 730 um, and its repeaters stand
  in the bands, 59 um off the straight route over the slices.
- The ports' read pointers (-93.0 ps). The path starts at ``maint_req`` of
  lane 3 in channel 1 and runs through the slot decision of the switch into
  each port's own arbitration.
- The error return of lane 3 (-128.8 ps), a 370 um wire from channel 1 into
  the counters' increment logic.
- Buffer slot state (-81.2 ps) and the response queues (-59.7 ps).

Worst path of each lane after the second pass:

.. list-table::
   :header-rows: 1

   * - Lane
     - Into the slice
     - Into the channel registers
     - Out of the channel registers
   * - 0
     - 223.7 ps (``rst_n``)
     - 263.8 ps
     - 11.2 ps
   * - 1
     - 157.9 ps (``rst_n``)
     - 129.3 ps
     - 17.5 ps
   * - 2
     - 182.7 ps (``rst_n``)
     - -140.5 ps (``sreq_wdata``)
     - -15.0 ps (``maint_req``)
   * - 3
     - -71.2 ps (``cfg_old_log2``)
     - -96.7 ps (``sreq_wdata``)
     - -128.8 ps (``errors``)

``u_slice3/rst_n`` now has 115.6 ps of slack (-293.3 ps before), and
``u_slice3/swbc_credit`` 350.5 ps (-108.4 ps before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 6
     - Legalized
     - After setup repair
     - Second repair pass
   * - WNS
     - -579.9 ps (global placement)
     - -670.6 ps
     - -154.4 ps
     - -140.5 ps
   * - TNS
     - -330.7 ns
     - -547.9 ns
     - -76.6 ns
     - -62.5 ns
   * - Hold, ideal clocks
     - not measured
     - not measured
     - -25.9 ps
     - -25.9 ps
   * - Cells
     - not measured
     - not measured
     - 65,194
     - 65,349 (26.2% SLVT)
   * - Worst path
     - switch grant to port ready
     - lane 3 error return
     - lane 2 crossing register
     - lane 2 crossing register
   * - Legalization
     - stopped after 15 minutes
     - 4 minutes, no failure
     -
     -

Next steps: a registered head for the switch, fed from the queue without the
grant, so that the 3:1 select leaves edge 1; the slot decision taken from
``maint_req`` one cycle earlier; the forward registers of lanes 2 and 3 with a
repeater row in the channels; and one more register on the error return.

What failed or went unchecked: the target of -47 ps is missed by 93.5 ps.
Stages 1 to 5 were not rerun after the last script changes, which touch only
the later stages (``make -o`` on ``5_scan_swap.odb``, and on ``6_global_place``
and ``7_scan_stitch`` for the row-end fix). Hold was not repaired, since the
clocks are ideal. The timing rests on the slice views of top placement 6 and
on placement parasitics. Mutants, coverage and gate-level simulation were not
run for the new RTL. The picture (``runs/top_place.png``) shows the first
repair pass.
