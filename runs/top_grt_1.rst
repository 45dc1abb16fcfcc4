Top global route 1: M6 over u_slice0
====================================

The first global route of the top ran on the global placement of top
placement 2, layout C (after the scan stitch, not legalized), because its
detailed placement did not finish. Signals use M2 to M7 with adjustments of
0.5 on M2 to M5 and 0.15 on M6 and M7, and the slice abstract blocks M1 to
M5 over each slice and M6 only at its straps. The clock and scan enable nets
are not yet buffered, so they are routed as single nets (15,430 terminals on
the scan enable). The router stopped after five extra rounds.

Tool lines (``flow/slc_top/global_route.tcl``, four threads)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              943362        427340           45.30%            16 /  2 / 41099
  M3             1177522        353708           30.04%             2 / 13 / 17482
  M4              914156        478500           52.34%             7 /  1 / 32766
  M5              877290        284027           32.38%             2 /  9 / 19511
  M6             2380001       1747579           73.43%            11 /  1 / 396052
  M7             3848011       1164949           30.27%             2 / 15 / 94269
  Total         10140342       4456103           43.94%            40 / 41 / 601179
  [INFO GRT-0303] Global routing runtime = 00:21:40

The router's congestion report names no layer in this version, so
``overflow_map.tcl`` places each congested gcell by area of the strip:

.. list-table::
   :header-rows: 1

   * - Area
     - Congested gcells
     - Overflow
   * - over ``u_slice0``
     - 11,789
     - 38,238
   * - over ``u_slice1``
     - 4,920
     - 10,407
   * - over ``u_slice2``
     - 1,423
     - 2,558
   * - south band of ``u_slice0``
     - 533
     - 2,421
   * - hub
     - 853
     - 2,232
   * - south band of ``u_slice1``
     - 366
     - 811
   * - north band of ``u_slice0``
     - 50
     - 89
   * - channels west of ``u_slice1`` and ``u_slice2``
     - 66
     - 86

Diagnosis. Over a slice only M6 and M7 are free, and in this kit M6 is the
only horizontal one of the two, so every east-west signal over ``u_slice0``
needs an M6 track. 1,789 signals cross the centre of ``u_slice0`` (the plan
counted about 1,450), against about 1,450 M6 tracks after the straps and the
0.15 adjustment. The overflow over ``u_slice0`` is therefore mostly on M6.
This rests on the layer totals and on M6 being the only horizontal layer
there, since the report does not give the layer of a gcell. It falls off
slice by slice as lanes end, which matches the crossing count. This is the outcome
that the design review's finding on crossing tracks (DR-11) foresaw.

Fix, not yet run. The plan's remedy is to grow both bands to 12 um, which
adds M2, M4 and M6 tracks beside the slices. With 1,789 signals that alone
will not be enough, so the crossing count must come down as well: the merged
configuration and reset registers and the unbuffered scan enable and clocks
add to it, and the writeback chain takes 191 tracks over every slice.

Timing on the routed layers was read as well (``estimate_parasitics
-global_routing``) but is not a result, because the placement was neither
legalized nor repaired: WNS -5,445.7 ps at the scan lockup latches and
-2,031.7 ps at ``g_lane[3].u_channel.maint_slot``, worst hold -24.2 ps.
