Slice placement 2: tags on the south edge
=========================================

Run 1 left most of its routing overflow over the stacked tag macros, through
which the west logic column reached the macro row. In this run the tags
stand on the south edge as the first mirrored pair, the check bits and the
data ways follow, and the west column is 20 um. The RTL, the synthesized
netlist and every other setting are those of run 1.

Tool lines::

  [INFO GPL-0041] Total routing overflow: 3583.3767      (run 1: 4259.9164, first routability pass)
  [INFO GPL-1005] Routability final weighted congestion: 1.3409      (run 1: 1.4160)
      final | ... | -258.189 |   -62322.3 |  -499795.1 |   2771 | u_data/g_data\[7\].u_data_sram/u_macro/wd_in[22]
  wns max -260.77
  M2              645297        275796           42.74%             6 /  1 / 52357
  M4              641999        204772           31.90%             5 /  1 / 29487
  Total          2728235        861485           31.58%            13 / 15 / 82660

Diagnosis. The overflow over the west end is nearly gone. The rest lies over
the data pairs (x 180 to 310 um), horizontal, on M2 and M4, where the macros
leave no capacity. The read data leaves the eight ways as 1,024 bits into one
flat AND-OR (``stage3_data`` in ``slc_data_array``), which synthesis maps to
a tree that pairs ways from different macro pairs, so more than one 128-bit
bus must cross each pair through the 29 um strip north of the row. The
layout picture shows the control logic packed over the tags and check bits
and the data channels almost empty.

The setup failures are those of run 1 and are set by the RTL. The worst
endpoint moved to the write data of the easternmost way, since the west
logic now sits a little further from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Global route overflow (3 congestion iterations)
     - 128,284
     - 82,660
   * - Weighted congestion at global placement
     - 1.416
     - 1.341
   * - WNS, ideal clocks
     - -259 ps
     - -261 ps
   * - TNS
     - -402 ns
     - -508 ns
   * - Cells after repair
     - 35,332
     - 34,707
   * - SLVT share after repair
     - 27.3%
     - 27.4%

Next. The floorplan keeps this arrangement. The RTL needs one OR stage per
macro pair, placed in that pair's channel, so that a single 128-bit bus runs
west along the row, and the two register stages named in run 1. Neither is a
flow setting.

Not checked: hold with a clock tree, detailed routing, the fast corner.
