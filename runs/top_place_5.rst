Top placement 5: a hub region, and legalization still stopped
=============================================================

A region now holds the cells of the hub's own units (ports, switches,
buffer, response return, class table, counters, AXI and AHB units, resets
and clock muxes) in the rows west of the first channel. Legalization and
setup repair are stages of their own (``8_1_legalize``, ``8_detail_place``),
each under ``timeout``.

Tool lines::

  regions: hub, 41796 cells, 7670.7 um2 of 28258.2 um2 rows (27%)
  regions: 5875 registers moved into their regions
  [INFO RSZ-0038] Inserted 13247 buffers in 3368 nets.
  Design area 175383 um^2 80% utilization.
  worst slack max -376.29
  [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
  make: *** [mk/flow.mk:177: build/topfix7/slc_top/8_1_legalize.odb] Error 124

Diagnosis of global placement. The switch registers stay with their
arbiters, and the worst paths are spread over the hub (6,034 endpoints,
each a few hundred ps):

- ``m_axi_awaddr`` leaves the AW queue's one-hot read select without a
  register, so 586 ps of logic and 228 ps of wire to the south edge meet a
  470 ps output budget (-376.3 ps). This needs a registered AW output in
  ``slc_axi_wr``.
- ``u_wbuf`` slot state from ``m_axi_bid`` (-352.9 ps), and the ports'
  ready and skid logic (-250 to -325 ps).
- ``u_slice3/rst_n`` (-341.7 ps). The reset stage of lane 3 stood with the
  other lane 3 registers in the channel of lane 2, and the slice asks for its
  reset 463 ps before the edge. ``regions.tcl`` now keeps every reset stage in
  its own lane's channel. That change has not been run.

Diagnosis of legalization. It printed nothing after ``DPL-0005`` and was
stopped by the 15 minute limit. The same database legalized without any
region (a scratch run, regions and groups removed) ends at once with
``DPL-0036`` on 166 cells, 91 of them writeback chain registers and their
repeaters and 75 channel registers of lane 2. The channels and the first
stretch of the bands hold the lane registers, the chain stages and the
repeaters of every bus that crosses them, and more than fits within the
placer's reach of 27 um. The region fill printed by ``regions.tcl`` counts
the members only. With the regions the legalizer keeps searching inside a
full region instead of failing.

Fix, not yet run. Size each region by its members and the repeaters that
electrical repair puts there (the fill must count every cell in the rows),
reach further along the bands, and move the writeback chain's 191-bit
stages apart from the forward registers of lanes 2 and 3, which now share
one channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 4
     - This run
   * - WNS after electrical repair at global placement
     - -838.7 ps
     - -376.3 ps
   * - TNS
     - -165.6 ns
     - -433.6 ns
   * - Violating endpoints
     - 753
     - 6,034
   * - Worst path
     - lane 3 switch register
     - AW address output
   * - Legalization
     - not run
     - stopped after 15 minutes

What failed or went unchecked: there is no legalized top, so no setup repair,
no hold figure, no cell count after repair and no picture
(``runs/top_place.png`` still shows top placement 2). Timing-driven global
placement was not run in this session. The slice views are those of the
slice's placement before its new floorplan, and their clock-to-output arcs
are negative (-1,467 ps at ``srsp_data``), so no path out of a slice is
judged by these runs.
