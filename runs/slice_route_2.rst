Slice route 2: clock tree with the SRAMs on the macro tree, global route stopped
==============================================================================

This run left the SRAM clock pins on the clock net, so the tree builder
put them on its macro tree, and caught the hold repair's stop at the buffer
cap instead of ending the stage. It started from the same copy of
slice_place_4's database, six threads, slow and fast corners loaded
together. The clock tree stage completed. Global routing did not converge
and was stopped.

Clock tree
----------

Tool lines::

  worst slack max -249.74
   206.44         network latency u_out/write_way[2]$_DFF_P_/CLK
           570.91 network latency u_data/stage3_data_forward$_SDFF_PP0_/CLK
           364.47 skew
  [INFO RSZ-0094] Found 886 endpoints with setup violations.
      final | ... |  -62.300 |    -1436.2 | ... | u_lookup/u_stage2_row_gate.u_icg/ENA
  [INFO RSZ-0046] Found 5513 endpoints with hold violations.
      final | ... | -80.697 | -4068.344 | u_data/stage3_select[5]$_SDFF_PP0_/SI
  [ERROR RSZ-0060] Max buffer count reached.
  cts slow: setup -62.0 ps, tns -810.8 ps, hold -80.8 ps
  cts fast: setup 256.7 ps, tns 0.0 ps, hold -67.0 ps
  cts: cells 37795, SLVT 19.4%, cell area 5520 um2

The register clock arrivals spread from 206 to 571 ps (364 ps of skew
against the 100 ps target), for the cause given in slice_route_1: the large
clock gates get three or four buffer levels below them and their registers
arrive late, while the gates' own clock pins and the free registers arrive
early. Setup repair brought the slow corner from -250 to -62 ps, with the
worst path still into a clock gate's enable. Hold repair inserted 3,909
buffers, reached its cap and left 80.7 ps of hold on scan paths
(``SI`` pins), where a chain passes from a free register to a gated one.
Those paths are timed in shift mode.

Global route
------------

The stage, with 45%, 35% and 20% of M2, M3 and M4 to M5 kept free, was still
in FastRoute's extra iterations for overflow (15 of 50) after 15 minutes and
was stopped. A second route of the same database with the stock 25% on every
layer and five iterations, run to read the congestion, ended with
``GRT-0115`` (congestion) and 13,783 congested cells of the grid::

  [WARNING GRT-0115] Global routing finished with congestion.
  overflow: horizontal 20,936, vertical 7,938
  congested grid cells with no horizontal capacity: 12,518
  nets most named: u_data/data_rdata (12,575), tag_rows (9,309), u_tags.macro_wdata (8,588)

The overflow lies over the macro row (y below 85 um) and is worst at the
tags (x 25 to 75 um) and at the data ways (x 175 to 325 um). The SRAM LEFs
block M1 to M4 over the whole macro, and M5 runs vertically, so the row has
no horizontal capacity at all. Each data pair puts 538 pins, 0.288 um apart,
into a 14.6 um channel, and the read data, the tag rows and the tag write
data all have to run horizontally through the 29 um strip north of the row.
The router pushes these buses across the macros instead. The same route on
the legalized slice of slice_place_4, before the tree, gives nearly the same
overflow (20,699 horizontal and 7,812 vertical), so the tree and its hold
buffers add almost nothing to it.

Fix
---

The cause is in the floorplan, which this run does not change. The slice
needs more horizontal capacity beside the macro row, either a taller north
strip (the read chain, the write data and the tag buses are several hundred
bits wide, beside the cells' own wiring) or wider channels with the row split
in two, and the clock gates split into clones of about 24
registers each before the tree is built. Both go into the placement stages
and are left to their owner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (slice_place_4)
     - After the tree and repair
   * - WNS at SS
     - -2.3 ps (ideal clocks)
     - -62.0 ps
   * - TNS at SS
     - -0.023 ns
     - -0.81 ns
   * - Worst hold (SS, FF)
     - 2.9 ps (ideal clocks)
     - -80.8 ps, -67.0 ps
   * - Register clock skew
     - ideal
     - 364 ps
   * - Cells
     - 32,603
     - 37,795
   * - Global-route overflow (stock 25% adjustment, five iterations)
     - 28,511
     - 28,874

The final and routed-view scripts were tried on the unrouted tree database,
in a scratch folder. The filler placement first stopped with ``DPL-0050``
(no fillers for the RVT implant) and now fills with every flavour (86,523
cells), the KLayout stream wrote a GDS with only the three empty SRAM cells
reported, and the abstract has M1 to M5 blocked and M6 only at the straps.
Extraction has nothing to read there, so its figures mean nothing yet.

Not reached: detailed routing, the ECO stage, fill, the final database, the
GDS, the routed views and sign-off.
