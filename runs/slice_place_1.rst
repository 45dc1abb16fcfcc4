Slice placement 1: tags stacked at the west end
===============================================

The first placement of the real slice (31,156 cells, 5,145 scan flops after
the swap) had the two tag macros stacked in a column next to a 30 um logic
column along the west edge, and the ten data and check macros in five
mirrored pairs along the south edge. Detailed placement and setup repair ran
with ideal clocks at the slow corner.

Tool lines::

  [INFO GPL-1005] Routability final weighted congestion: 1.4160
  [INFO RSZ-0099] Repairing 2879 out of 2879 (100.00%) violating endpoints...
         0* | ... | -437.287 |  -171240.5 |  -778182.6 |   2879 | u_lookup/s2_err_payload\[16\]$_DFF_P_/D
     final | ... | -255.607 |   -70110.5 |  -395353.6 |   2768 | u_data/g_check\[0\].u_check_sram/u_macro/wd_in[52]
  [WARNING RSZ-0062] Unable to repair all setup violations.
  wns max -259.35
  [INFO GRT-0096] Final congestion report:
  M2              643987        320493           49.77%             9 /  1 / 83491
  M4              641549        222402           34.67%             8 /  1 / 42217
  Total          2725991        951015           34.89%            19 / 18 / 128284

Timing. The failing paths are logic, not wire. Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst
   * - ``u_data/stage4_check_forward``
     - check and data SRAM write data, ``last_check_row``, ``last_data``, ``srsp_data``
     - about 1,480
     - -259 ps
   * - tag SRAM read data
     - ``u_lookup/s2_err_payload``
     - 35
     - -253 ps
   * - ``u_lookup/held_set``
     - ``u_lookup/tag_write_row``, ``alloc_*``, ``u_plru/stage2_state``
     - about 350
     - -232 ps
   * - ``u_out/s4_beat``
     - ``u_pending`` entries
     - over 700
     - -82 ps

The worst path runs from the forwarding select through the Hsiao decoder,
the correction, the merge and the re-encode into the check SRAM's write
data: 31 cells and 1,067 ps of cell delay at SS for a 858 ps window (938 ps
less 30 ps of uncertainty and the SRAM's 50 ps setup). The tag path spends
240 ps in the SRAM, then 900 ps in eight tag decoders and the error-payload
select before its register. No placement recovers these. They need another
register stage in ``slc_data_array`` (after the correction, ahead of the
re-encode) and in ``slc_lookup`` (the tag decode one cycle after the compare,
as the plan has it).

Congestion. The overflow is horizontal, on M2 and M4, and lies over the
macros, where those layers have no capacity. A map of the overflow in 10 um
tiles shows the worst of it over the tag column (x 30 to 65 um), through
which every path between the west logic and the row had to pass in the
20 um above the tags. The rest lies over the data pairs, from nets that join
ways of different pairs across the abutted macros. The read data leaves the
SRAMs as 1,024 bits (``data_rdata``) into one flat AND-OR, which synthesis
rebuilds as a tree that does not follow the pairs.

Fix. The tags now stand on the south edge as the first mirrored pair, with
the check bits and data ways after them, and the west column is 20 um. This
opens a region about 67 um tall above the tags and the check bits for the
control logic and the traffic to the pins. The read AND-OR needs the RTL to
keep one OR stage per pair, so that only one 128-bit bus crosses each pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - WNS, ideal clocks
     - -259 ps
   * - TNS
     - -402 ns
   * - Violating endpoints
     - 2,770
   * - Global route overflow (3 congestion iterations)
     - 128,284
   * - Cells after repair
     - 35,332
   * - SLVT share after repair
     - 27.3%

Not checked: hold (clocks are ideal), detailed routing and the fast corner.
A global route with 30 congestion iterations did not finish in 25 minutes
and was stopped, so the overflow above is from 3 iterations.
