Top placement 6: registered memory port, filled regions, new slice views
=======================================================================

This run starts from a new synthesis of the top with three changes:

- ``slc_axi_wr`` drives every AW and W output from a flop (a valid and ready
  output register behind each queue), and registers the B response before it
  reaches the buffer's slot state. A slot is therefore freed a cycle after its
  B handshake. The bench passed on both levels with this change.
- The slice views come from the slice's new floorplan (353.862 x 117.18 um),
  written by ``flow/scripts/write_views.tcl`` from the slice's legalized
  database. Their clock-to-output arcs are positive (``srsp_data[0]``, rise,
  119.0 ps at 1.44 fF), so the paths out of a slice are judged for the first
  time.
- The regions follow the fix named in top placement 5. Each writeback chain
  stage stands in its own lane's channel, so the 191-bit stages of lanes 2
  and 3 no longer share channel 2 with the forward registers of both lanes.
  The bands reach at least 40 um. Members that global placement leaves
  outside their region are spread over the rows of the region that are less
  than 60% full, instead of being stacked on its edge. After repair, every
  cell that stands in a region's rows joins that region, and the fill of
  each region is printed from all of its cells.

The top's taps and scan steps now have scripts of their own in
``flow/slc_top``, because the shared scripts read the slice views from
``build/slc_slice/views`` and not from the run's build folder.

Tool lines::

  floorplan: cells 8886 um2, hub 224.05 um, core 1679.67 x 133.38 um, die 1681.83 x 135.54 um
  regions: channel 2, 693 registers, 252.1 um2 of 1315.8 um2 rows (29% with repair allowance), bands 40 um
  regions: channel 3, 194 registers, 70.6 um2 of 1315.8 um2 rows (8% with repair allowance), bands 40 um
  regions: 3940 registers moved into their regions
  [INFO RSZ-0038] Inserted 13654 buffers in 3343 nets.
  region fill: lane0, 1378 cells, 384.4 um2 of 1565.1 um2 rows (25%)
  region fill: lane2, 934 cells, 270.9 um2 of 1315.8 um2 rows (21%)
  region fill: hub, 43922 cells, 7940.7 um2 of 28534.4 um2 rows (28%)
  region fill: outside the regions 3608.6 um2 of 14916.6 um2 rows (24%)
  worst slack max -579.89

Diagnosis of global placement. Every region is below 30%, so the fill is no
longer what stops legalization. The memory port outputs improved from
-376.3 ps to -144.8 ps (``m_axi_wvalid``) and -74.1 ps (``m_axi_awaddr``).
What is left is the wire from the output flops to the south edge, which
setup repair has not yet seen. The worst paths are now the switch grant
loop, which the old views hid behind the slice paths::

  u_port0/head_valid$_SDFF_PN0_/QN                    71.0
  4 x BUFx12f_ASAP7_75t_R (wire)                     547.9
  g_lane[1].u_switch/_0990_/Y (NAND2x1)             1007.6
  _1288_/Y (OR4x1, grant of port 0)                 1312.8
  u_port0/req_ready$_SDFF_PN0_/D                    1456.9   slack -579.9

A port's head, every lane's arbiter and the grant back to the port's ready,
skid and head enable lie in one cycle, with about 300 um of hub wire each way.
The same grant reaches the buffer's install queue (-578.0 ps). The request
latency leaves no cycle for a register in this loop. The loop must be made
shorter instead, for example with a three-entry port queue whose ready does
not wait for the grant, so that only the queue's read pointer depends on it.
That change was not made in this session.

``u_slice3/rst_n`` misses by 293.3 ps. The new slice view asks for the reset
502.8 ps before the edge, and the reset gate of lane 3 (``_768_``,
``_769_``) stands 200 um from its reset stage. ``swbc_credit`` of lane 3
(-108.4 ps) crosses from channel 2 to slice 3 on one unbuffered wire (524.6 ps).

Diagnosis of legalization. The first attempt printed nothing after
``DPL-0005`` and was stopped after 7 minutes. Of the cells outside every
region, 11,388 stood over the slices and off every row. Next to the channels
their nearest rows belong to a region, which the legalizer never gives to a
cell outside it, so every search failed across its whole window.

Fix, run once. A cell off every row joins the region whose outline holds
it, and the legalizer reaches 100 um along a row and 70 um across rows, which
covers the 59 um from the middle of a slice to a band. This was run by hand
on the stitched database (``flow/slc_top/legalize.tcl``), and it was stopped
by the 15 minute limit as well::

  region fill: 2368 cells in region rows joined their region
  region fill: lane0, 2401 cells, 619.0 um2 of 1565.1 um2 rows (40%)
  region fill: hub, 44061 cells, 7960.0 um2 of 28534.4 um2 rows (28%)
  [INFO DPL-0005] Max displacement: +/- 1851 sites horizontally, +/- 259 rows vertically.

With every fill below 40%, the time is no longer explained by full regions.
The likely cost is the legalizer's own handling of regions: group cells are
placed by a separate pass with random swaps (100 tries per cell, up to three
passes, 44,061 cells in the hub), and each failed search now covers a window
four times larger. A legalization with the hub region removed, keeping the
lane regions, is the next attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 5
     - This run
   * - WNS after electrical repair at global placement
     - -376.3 ps
     - -579.9 ps
   * - TNS
     - -433.6 ns
     - -330.7 ns
   * - Violating endpoints
     - 6,034
     - 1,522
   * - Worst path
     - AW address output
     - switch grant to port ready
   * - Memory port outputs, worst
     - -376.3 ps
     - -144.8 ps
   * - Highest region fill after repair
     - not measured
     - 28% (40% with off-row cells)
   * - Legalization
     - stopped after 15 minutes
     - stopped after 7 and after 15 minutes

The WNS is worse because the slice views now have real clock-to-output arcs
and the switch grant loop is exposed. It is not a comparison of the same
timing model.

What failed or went unchecked: there is still no legalized top, so no setup
repair, no hold figure, no cell count after repair and no picture
(``runs/top_place.png`` still shows top placement 2). The slice views were
written from the slice's legalized database and not from a later stage, and
the slice's own inputs ask for long setup times (502.8 ps at ``rst_n``,
254.4 ps at ``swbc_credit``). Those were not examined at the slice level.
The port queue change for the grant loop was not made.
