Top placement 12: repeater chains split between the bands
=========================================================

Top placement 11 left 10,984 repeaters of the crossing buses in the north
bands and 1,384 in the south bands, and its placed route overflowed by
326,333, mostly over ``u_slice0`` in the rows below the north band. This run
takes the top from synthesis to the legalized and repaired top again with
one change: settling now chooses the band of each repeater chain by a rule
instead of taking the band nearest to the chain's head.

Change
------

``settle_cells`` in ``flow/slc_top/region_fill.tcl`` already moved a cell off
the rows after its driver and into its driver's band. A chain is now a cell
off the rows whose driver stays where it is, together with every moving cell
that it drives in turn. Before any cell is moved, the band of each chain is
chosen as follows:

- If the chain's driver is a cell that already stands over a slice (in a
  band), the chain stays in that band.
- Otherwise the chains are grouped by unit (the instance name up to the last
  ``/``, so each lane's channel, ``u_wb_chain``, ``u_rsp_return`` and so on).
  Within a unit they are ranked by the height of their driver pin, and the
  lowest take the south band until it holds half of the unit's cells.

Every cell of a chain then follows its driver as before. A chain that finds
no room in its band falls back to the nearest band (such cases are not
counted). The rule also applies in the tree stages, which call the same step,
but they were not run.

Before the run, a scratch session on the placed database of top placement 11
lifted its 12,364 band repeaters back over the slices and settled them with
the new step. The result was 7,032 repeaters in the north bands and 5,332 in
the south, with 10,968 repeater-to-repeater hops in one band and 407 across.

Run
---

``make place-top FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``
with the placed views' ``.done`` files held by ``-o``. Synthesis and the
floorplan ran again and gave the same floorplan database, so the grid, taps
and scan swap were kept. The stages took 37 minutes: synthesis 3, global
placement 11, scan stitch 15, legalization 2 and setup repair 6. The settling
lines of global placement and of the repair stage::

  settle: 1955 chains from the hub, channels or slices, 5384 cells to the south band and 5388 to the north band, 260 chains continue a band
  settle: 11567 of 11567 cells moved onto rows (11567 off the rows), 9352 in their driver's band, 44.1 um on average, 148.8 um at most, 0 without room
  settle: 365 chains from the hub, channels or slices, 426 cells to the south band and 427 to the north band, 9 chains continue a band
  settle: 876 of 876 cells moved onto rows (876 off the rows), 502 in their driver's band, 53.0 um on average, 120.0 um at most, 0 without room

On the legalized top, a count of the ``wire`` repeaters found 6,967 over
the slices in the north bands and 5,743 in the south bands (55% and 45%).
The chains that continue a band and the other repair buffers keep some of
the bias to the north. ``u_rsp_return`` stays mostly north (178 to 19), as
do 2,502 of the 3,878 band repeaters of ``u_wb_chain``.

Timing
------

Setup repair ended at -40.3 ps in its own view with 17 failing endpoints,
and the legalized top ends at -72.8 ps with 165::

      final |      23 |    1141 |      171 |      1 |    31 |    +0.0% |  -40.273 |   -16882.6 |     -302.1 |     17 | u_port2/u_request_queue/count\[1\]$_SDFFE_PN0P_/D
  worst slack max -72.83
  worst slack min -28.97
  tns max -3829.53

The FF figures come from a scratch session on the same database with the
fast views and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 11
     - Top placement 12
   * - global placement, worst slack
     - -404.8 ps
     - -512.8 ps
   * - legalized, before repair
     - -592.3 ps, TNS -246.0 ns
     - -683.2 ps, TNS -292.8 ns
   * - after setup repair, SS (ideal clocks)
     - -129.3 ps, TNS -1.54 ns, 103 endpoints
     - -72.8 ps, TNS -3.83 ns, 165 endpoints
   * - setup at FF
     - +207.4 ps
     - +158.8 ps
   * - hold, SS and FF (ideal clocks)
     - -29.0 ps and -51.6 ps
     - -29.0 ps and -51.4 ps
   * - cells
     - 69,525 (23.0% SLVT)
     - 70,103 (22.8% SLVT)
   * - legalized half-perimeter wire length
     - 2,203,341 um
     - 2,278,680 um
   * - scan chain wire
     - 65,844 um
     - 69,407 um

The worst slack improved by 56 ps, but the TNS is 2.5 times worse and the
failing endpoints rose from 103 to 165, 111 of them in the request
registers of lanes 2 and 3. The worst path runs from the switch of lane 2
through seven repeaters to ``sreq_wstrb[7]`` in its channel. The chain leaves
the hub at 82.6 um and its first band repeater stands in the south band,
170 um east and 76 um lower, which takes 250 ps::

  g_lane[2].u_channel/wire15660/Y (BUFx16f_ASAP7_75t_R)   42.5  243.6   (213.8, 82.6 um)
  g_lane[2].u_channel/wire4858/Y (BUFx16f_ASAP7_75t_R)   250.0  493.6   (383.8, 6.5 um)
  -72.8   slack (VIOLATED)

As before, setup repair sees the buffers over the slices, and settling
moves them afterwards (876 cells, 53 um on average). The wire length rose
by 3.4%, as the chains ranked south now leave the hub downwards.

Global route of the placed top
------------------------------

``make global-route-placed-top`` with the same variables and the flow's
settings (ideal clocks, 0.5 on M2 to M5, 0.15 on M6 and M7, five extra
rounds)::

  M2             1309286        806561           61.60%            21 /  2 / 38991
  M4             1296893        752184           58.00%            13 /  1 / 25963
  M6             4595068       1458742           31.75%            13 /  1 / 27522
  M7             4230989        648528           15.33%             1 / 11 / 35105
  Total         14356867       4587218           31.95%            52 / 43 / 151328
  [INFO GRT-0303] Global routing runtime = 00:12:28
  overflow_map: 1423 signals cross the centre of u_slice0
  global_route slow: setup -502.3 ps, tns -81973.1 ps, hold -26.7 ps
  global_route fast: setup 89.2 ps, tns 0.0 ps, hold -50.8 ps

.. list-table::
   :header-rows: 1

   * - Overflow
     - Top placement 11
     - Top placement 12
   * - total
     - 326,333
     - 151,328
   * - M6
     - 134,635
     - 27,522
   * - horizontal in the hub
     - 15,110
     - 45,105
   * - vertical in the hub
     - 7,370
     - 12,317
   * - horizontal over ``u_slice0``
     - 19,848
     - 7,398
   * - vertical over ``u_slice0``
     - 14,455
     - 8,624
   * - horizontal over ``u_slice1``
     - 5,200
     - 515
   * - vertical over ``u_slice1``
     - 6,037
     - 4,178
   * - horizontal over ``u_slice2`` and ``u_slice3``
     - 39
     - 2
   * - vertical over ``u_slice2`` and ``u_slice3``
     - 1,097
     - 1,688
   * - horizontal in the north bands
     - 5,503
     - 973
   * - horizontal in the south bands
     - 0
     - 98
   * - horizontal in the channels
     - 1,081
     - 1,056
   * - vertical in the channels
     - 1,019
     - 382

The overflow fell by 54% and M6's by 80%, close to the scratch test of top
placement 11 (166,778). Over the slices and in the bands the crossings now
nearly fit. The overflow left is mostly the hub's horizontal overflow,
which trebled as in that test. In both runs all of it lies between 187 um
and the west edge of ``u_slice0``, where the area map also counts the lane 0
channel as hub. A sort of those gcells (west of 229 um) by height puts
18,979 of 44,508 in the lowest 20 um (6,070 in top placement 11), and the
overflow rose in every 20 um row, least in the middle. This fits the
chains ranked south leaving the hub along its south edge, where the memory
port's pins also are, but the nets there were not sorted.

The route's setup (-502.3 ps at SS) is the same as in top placement 11
(-500.2 ps), with the worst endpoint again in the buffer's slot state
(``u_wbuf/g_slot[20].inflight[2]``), so the timing at the placed route is
still set by the hub's congestion and not by the bands.

What failed or went unchecked: setup after repair misses by 72.8 ps at SS,
with TNS 3.83 ns. Hold was not repaired (ideal clocks). The placed route
still overflows by 151,328, two thirds of it in the hub. The hub's rise was
not traced net by net. Neither the tree, the tree's route, any bench nor a
sign-off check was run on this placement.

Longer global routes of the placed top
--------------------------------------

Two scratch global routes of this placement (ideal clocks, the stage's
script with its settings made variable) asked whether the router clears
the overflow when given more rounds. Both ran 30 extra rounds, which slowed
from about 2 minutes to over 10 minutes a round:

- with the stage's adjustments (0.5 on M2 to M5): stopped unfinished after
  4 hours 47 minutes, in its 28th round;
- with the slice's adjustments (0.45, 0.30, 0.20 and 0.05 on M2 to M5,
  which route clean in the slice): it ended after 4 hours 41 minutes of
  routing::

    Total         16852099       5021564           29.80%            44 / 34 / 93008
    global_route slow: setup -2484.7 ps, tns -1197518.4 ps, hold -26.7 ps

The total fell from 151,328 to 93,008, but the hub's horizontal overflow
stayed at 42,627 (45,105 with five rounds), and the detours cost about 2 ns
of setup. More rounds and looser adjustments do not clear the hub, so the
cure has to come from the hub's floorplan or its cell count.
