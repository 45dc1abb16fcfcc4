Top placement 11: the slice's routing view and an M5 blockage over the slices
============================================================================

Top placement 10 found about 600 horizontal tracks over a slice where the
plan counts about 1,700, and its global route overflowed by 526,999, mostly
on M6 over ``u_slice0``. This run takes the top from synthesis to the
legalized and repaired top again with one change: the stages read a
routing view of the slice, and the floorplan blocks M5 over each slice
instance instead (section Slice routing view of ``doc/flow.rst``).

Cause
-----

Scratch sessions on the placed database of top placement 10 ran
``global_route -allow_congestion -congestion_iterations 0`` with no layer
adjustment and compared the router's M6 resources:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - M6 resources
     - Total overflow
   * - no slices
     - 6,367,757
     -
   * - hand-off abstract
     - 3,696,877
     - 159,578
   * - without its M6 obstructions, M6 supply pins or V5 obstruction (each
       alone)
     - 3.70 to 3.91 M
     -
   * - without M5 and V5, M5 blockage at the top
     - 5,930,873
     - 108,459
   * - without M5 only, M5 blockage at the top
     - 5,930,873
     - 108,459
   * - without M5, V5 and the M6 straps, M5 blockage at the top
     - 6,367,290
     - 95,208

The M6 loss comes from the M5 obstruction over the whole macro on a
``CLASS BLOCK`` macro, and the same area blocked by a routing blockage of
the top's own costs M6 nothing. Splitting the M5 obstruction into ten
strips changed nothing. The V5 obstruction makes no difference either way,
and the slice's 11 M6 strap rows take the remaining 7%. Note that
``odb::dbBox_destroy`` on a master's obstruction boxes leaves them in place
(the count stays at 21), which is why the scratch tests of top placement 10
saw no change. These tests used LEF copies under a new macro name and
``dbInst swapMaster``.

Fix
---

- ``flow/slc_top/route_view.tcl`` writes ``build/slc_top/slice_view/``
  from ``TOP_VIEW_DIR``: the abstract without its M5 and V5 obstructions
  and the three timing views. It stops unless each layer has one
  obstruction over the whole macro. It was seen to stop on two broken
  copies of the routed abstract, one with the M5 rectangle cut to 100 um
  high and one without the ``LAYER V5`` line, and to pass the routed and the
  placed abstracts with only those four lines removed.
- The floorplan places an M5 routing blockage over the bounding box of each
  slice::

    floorplan: M5 blockage over u_slice0, 239.544 12.960 586.278 130.140 um
    floorplan: M5 blockage over u_slice3, 1309.878 12.960 1656.612 130.140 um

- After the power grid, no shape of the top's grid lies on M5 or V5 over a
  slice. A query of every special wire against the four boxes found only
  V6 and the layers above it, 4,729 shapes, against 4,728 on the grid of top
  placement 10.

The V5 obstruction was dropped before the test above showed that keeping it
costs nothing. Keeping it would change the abstract less, and is a one-line
change in ``route_view.tcl`` that needs a new floorplan.

Run
---

``make place-top FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``
with the placed views' ``.done`` files held by ``-o``. Synthesis ran again
from this checkout on the placed views, and the netlist differs slightly
from that of top placement 9 and 10 (9,628 um2 of cells against 9,605), so
the hub is 228.42 um wide::

  floorplan: cells 9628 um2, hub 228.42 um, core 1655.53 x 140.94 um, die 1657.69 x 143.10 um

The stages took 47 minutes on five threads: synthesis 3, taps 5, global
placement 10, scan stitch 19, legalization 2 and setup repair 6.

Setup repair ended at -40.9 ps in its own view with 23 failing endpoints.
Settling then moved 557 of its cells off the slices, 30.8 um on average and
108.2 um at most, and the legalized top ends at -129.3 ps with 103 failing
endpoints::

      final |      16 |    1092 |       82 |      1 |    39 |    +0.0% |  -40.927 |   -16853.4 |     -362.0 |     23 | u_port2/u_request_queue/g_entry\[0\].u_gate.u_icg/ENA
  settle: 557 of 557 cells moved onto rows (557 off the rows), 365 in their driver's band, 30.8 um on average, 108.2 um at most, 0 without room
  u_wbuf/g_slot[21].state[2]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  884.94 1014.21 -129.28 (VIOLATED)

The worst path is the buffer's slot state, inside the hub, through two pairs
of wire repeaters. The others are the request queue of port 2, its clock
gate enables and the forward data of lane 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top placement 10
     - Top placement 11
   * - M6 resources of the router
     - 3,696,877
     - 5,932,657
   * - global placement, worst slack
     - -391.0 ps
     - -404.8 ps
   * - legalized, before repair
     - -561.9 ps, TNS -583.1 ns
     - -592.3 ps, TNS -246.0 ns
   * - after setup repair, SS (ideal clocks)
     - -61.7 ps, TNS -2.08 ns, 206 endpoints
     - -129.3 ps, TNS -1.54 ns, 103 endpoints
   * - setup at FF
     - not read
     - +207.4 ps
   * - hold, SS and FF (ideal clocks)
     - -26.0 ps at SS
     - -29.0 ps and -51.6 ps
   * - cells
     - 68,756 (22.0% SLVT)
     - 69,525 (23.0% SLVT)
   * - scan chain wire
     - 59,921 um
     - 65,844 um

Global route of the placed top
------------------------------

``make global-route-placed-top`` with the same variables routed this
database with ideal clocks, 0.5 on M2 to M5 and 0.15 on M6 and M7, and
five extra rounds. The hub clock (1,991 pins) and the scan enable (16,679
pins) were left out::

  M2             1309288        757502           57.86%            19 /  2 / 49530
  M4             1296893        716526           55.25%            13 /  1 / 38875
  M6             4595068       1545681           33.64%            31 /  1 / 134635
  M7             4230989        721228           17.05%             1 / 14 / 59590
  Total         14356869       4679957           32.60%            66 / 46 / 326333
  [INFO GRT-0303] Global routing runtime = 00:13:30
  overflow_map: 1421 signals cross the centre of u_slice0
  global_route slow: setup -500.2 ps, tns -81958.4 ps, hold -26.7 ps
  global_route fast: setup 26.3 ps, tns 0.0 ps, hold -50.8 ps

The router now gives 7 M6 tracks to a gcell over a slice (3 before) and 19
in a band. The total overflow fell from 526,999 to 326,333 and M6 from
290,026 to 134,635, but the overflow over ``u_slice0`` did not fall:

.. list-table::
   :header-rows: 1

   * - Area
     - Horizontal overflow, placement 10
     - Horizontal overflow, placement 11
     - Vertical overflow, placement 10
     - Vertical overflow, placement 11
   * - hub
     - 8,025
     - 15,110
     - 11,243
     - 7,370
   * - over ``u_slice0``
     - 18,097
     - 19,848
     - 13,524
     - 14,455
   * - over ``u_slice1``
     - 6,952
     - 5,200
     - 4,734
     - 6,037
   * - over ``u_slice2`` and ``u_slice3``
     - 231
     - 39
     - 850
     - 1,097
   * - north bands
     - 4,360
     - 5,503
     - 182
     - 131
   * - south bands
     - 0
     - 0
     - 28
     - 4
   * - channels
     - 456
     - 1,081
     - 1,335
     - 1,019

Where it lies
-------------

Over ``u_slice0`` the horizontal overflow is not spread over the slice's
height. Of its 19,848, about 14,800 lie in three rows of four gcells at 82 to
87 um above the slice's south edge, mostly between 100 and 300 um east of
its west edge, where a gcell carries up to 38 wires against 7 tracks. The
nets named in those gcells are almost all repeater nets of the lanes'
channels (17,236 of 17,907 mentions) and of ``u_rsp_return``, and both ends
of each net sampled are repeaters at 132 to 134 um, in the lowest rows of the
north band::

  g_lane\[1\].u_channel/net6464: g_lane\[1\].u_channel/wire6463/A(BUFx16f_ASAP7_75t_R) 469.6,133.8 g_lane\[1\].u_channel/wire6464/Y(BUFx16f_ASAP7_75t_R) 355.9,133.2

A query of the repair buffers east of the hub counts 10,984 ``wire``
repeaters in the north bands, 1,384 in the south bands and 37 in the
channels. Repair places a long net's repeaters about every 110 um on the
straight line between its pins, which over a slice lie in the upper part of
the west edge (``srsp_data``, ``swb_data`` and ``swb_check`` at 77 to 110 um,
the request pins at 50 to 73 um). Settling then moves each chain to the band
nearest its head, which is nearly always the north band. Every hop of
every bus therefore runs between two repeaters in a band of about 395
tracks, and the router pushes the excess down over the slice, with a
vertical jog at each repeater. The vertical overflow over ``u_slice0`` lies
in the upper 40 um of the slice, and 1,335 of its gcells have no vertical
capacity at all, probably under the top's M7 strap pairs (not checked).

By capacity the crossings now fit. At the centre of ``u_slice0`` the router
gives about 183 free gcell rows of 7 tracks over the slice (205 rows less
two for each of the 11 strap rows) and 2 x 20.8 rows of 19 in the bands,
about 2,070 tracks after the adjustment, for 1,421 crossing signals (69%).
With 8.1 um bands (2 x 14.2 rows) the estimate is about 1,820 tracks (78%),
so the bands could be narrowed again, but only with a new placement and once
the repeaters no longer crowd the north band. The remaining overflow is a
matter of where the repeaters stand, not of how many tracks there are.

A scratch session tested this on the placed database, outside the flow
and with a script that is not kept. It joined the 10,984 north band
repeaters east of the hub into 2,049 chains through their nets, moved every
other chain (5,458 repeaters) to the south band at the same distance from
the slice, legalized (5.8 um of displacement at most) and routed with the
flow's settings::

  spread: 10984 north band repeaters in 2049 chains, 5458 moved south
  M6             4595068       1473638           32.07%            15 /  1 / 32964
  Total         14356869       4740344           33.02%            53 / 44 / 166778

.. list-table::
   :header-rows: 1

   * - Overflow
     - Placed route
     - Chains split between the bands (scratch)
   * - total
     - 326,333
     - 166,778
   * - M6
     - 134,635
     - 32,964
   * - horizontal over ``u_slice0``
     - 19,848
     - 9,417
   * - vertical over ``u_slice0``
     - 14,455
     - 8,729
   * - horizontal in the north bands
     - 5,503
     - 708
   * - horizontal in the south bands
     - 0
     - 1,153
   * - horizontal in the hub
     - 15,110
     - 42,590

Splitting the chains halves the overflow and takes three quarters off M6,
which confirms the cause over the slices. The hub's horizontal overflow
nearly trebled, probably because the moved chains now leave the hub on its
south side (not checked), and the half-perimeter wire length rose by about
7.5%. Timing was not read. The next placement should choose each chain's
band in the settling step (``flow/slc_top/region_fill.tcl``) so that the
bands carry equal shares and each chain starts on the side of the hub where
its driver stands, or keep the crossing buses' repeaters in the channels
(one hop a slice, about 357 um).

The hub's horizontal overflow doubled (8,025 to 15,110) while its vertical
overflow fell. The hub has nearly the same size and cells as before, and M2
to M5 keep only half of their tracks there. Why its horizontal overflow rose
was not found.

What failed or went unchecked: setup after repair is 68 ps worse than in top
placement 10, and 88 ps below the repair's own figure after settling moved
557 of its cells (not traced path by path). The global route still overflows
by 326,333. No second repair pass, no hold repair (ideal clocks), no bench
or sign-off check was run. The comments of ``flow/slc_top/floorplan.tcl``
and ``mk/flow.mk`` were reworded after this run, so a ``make place-top``
rebuilds it from the floorplan.