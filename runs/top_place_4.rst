Top placement 4: a wider hub
============================

The hub was widened to 222.4 um (floorplan: flops counted as scan flops, 40%
utilization), so the die grew to 1,648.7 x 135.3 um. The buffer's slot pick
no longer waits for the read port decision: the pick always leaves out the
current slot, which it may only do because it is taken when that slot is not
ready or has just issued its last beat. The bench passed on both levels with
this change.

Tool lines::

  floorplan: cells 8799 um2, hub 222.43 um, core 1646.51 x 133.11 um, die 1648.67 x 135.27 um
  [INFO GPL-1014] Final placement area: 18077.49 (+92.43%)
  regions: 1473 registers moved into their regions
  [INFO RSZ-0038] Inserted 13654 buffers in 2566 nets.
  worst slack max -838.65

Diagnosis. The buffer's worst path fell to -377.8 ps. The worst paths now end
at the switch register of lane 3::

  g_lane[3].u_channel/maint_req$_DFF_P_/QN     80.6
  3 x BUFx16f_ASAP7_75t_R                      364.7
  g_lane[3].u_switch/_1074_/Y (OA22x2)         716.5
  7 x BUFx16f_ASAP7_75t_R                     1696.6
  g_lane[3].u_switch/out_request[56]$_DFF_P_/D 1721.5   slack -838.7

The register of edge 1 has its whole fan-in in the hub and one load, the
crossing register in the channel of lane 2, so wire length pulled it 650 um
east of its arbiter. The same pull moves the buffer's completion registers
(``done_entry``, -238.1 ps) and the class table's start pulse
(``cfg_mig_start``, -169.7 ps).

Fix. A region holds every cell of the hub's own units west of the first
channel (top placement 5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 3
     - This run
   * - WNS after electrical repair at global placement
     - -1,249.8 ps
     - -838.7 ps
   * - Worst path
     - buffer slot pick to slot state
     - lane 3 return register to lane 3 switch register
   * - TNS
     - -346.4 ns
     - -165.6 ns
   * - Violating endpoints
     - 1,282
     - 753
   * - Design area, utilization
     - 175,067 um2, 83%
     - 174,824 um2, 80%

What failed or went unchecked: the run was stopped in the scan stitch for
time, so there is no legalized database.
