Implementation flow
===================

Each level is synthesized by OpenROAD-flow-scripts and then built by our own
OpenROAD stages. Every stage is one ``openroad`` session that reads the
previous stage's database, adds one step and writes its own database under
``build/<level>/``. The stages run at the slow corner (SS, 0.63 V, 100 C)
with the constraints' 5% derates, and use six threads so that runs repeat
exactly. The targets are in ``mk/flow.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
     - Time on six threads (slice)
   * - ``synth-slice``
     - ``build/slc_slice/1_synth.v``
     - 3 min
   * - ``gpl-slice``
     - the slice through global placement, then the placement checks in every mode
     - 19 min from RTL, 11 of them in global placement
   * - ``place-slice``
     - the slice through detailed placement and setup repair, with the timing report
     - 14 min after ``gpl-slice``, 11 of them in setup repair
   * - ``views-slice``
     - the slice's abstract and its slow, typical and fast timing views
     - 1.5 min
   * - ``synth-top``
     - ``build/slc_top/1_synth.v``, with the slice as a hardened block
     - 4 min
   * - ``place-top``
     - the top through detailed placement, with the timing report, by the
       top's own stages in ``flow/slc_top/`` (global placement with the hub and
       lane regions, scan, legalization under a 15 minute limit, detailed
       placement and timing)
     - global placement and repair reach -376.3 ps (run top_place_5);
       legalization with the regions has not finished within its limit
   * - ``cts-top``, ``global-route-top``
     - the top's clock tree and its global route, with the overflow of each
       layer by area of the strip (section Top clock tree and routing)
     - 31 min to the balanced tree and 19 min of repair on five threads
       (top cts 3), about 15 min of global route
   * - ``picture-top``
     - ``runs/top_place.png`` from the legalized top
     - 1 min

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - synthesis
     - ``flow/<level>/config.mk`` through ORFS
     - ``1_synth.v``, ``synth_stat.txt``
   * - floorplan
     - ``flow/<level>/floorplan.tcl``
     - ``2_floorplan.odb``: die, rows, tracks, macros, pins
   * - power grid
     - ``flow/<level>/pdn.tcl``
     - ``3_pdn.odb``
   * - taps
     - ``flow/scripts/taps.tcl``
     - ``4_taps.odb``, after checking that every macro and tap reaches the grid
   * - scan swap
     - ``flow/scripts/scan_step.tcl`` with ``scan_swap.tcl``
     - ``5_scan_swap.odb``
   * - global placement
     - ``flow/scripts/global_place.tcl``
     - ``6_global_place.odb``: port buffers, pins again, timing-driven placement, electrical repair
   * - placement checks
     - ``flow/scripts/check_placed.tcl``
     - ``6_checks.pass`` and ``reports/checks_<mode>.txt``
   * - scan stitch
     - ``flow/scripts/scan_step.tcl`` with ``scan_stitch.tcl``
     - ``7_scan_stitch.odb``
   * - detailed placement
     - ``flow/scripts/detail_place.tcl``
     - ``8_detail_place.odb``: legal cells, setup repair with ideal clocks
   * - timing report
     - ``flow/scripts/report_timing.tcl``
     - ``reports/timing_func.txt``
   * - views
     - ``flow/scripts/write_views.tcl``
     - ``views/slc_slice.lef`` and ``views/slc_slice_<corner>.lib``
   * - top global route
     - ``flow/slc_top/global_route.tcl`` with ``overflow_map.tcl``
     - ``10_global_route.odb`` and the overflow by area of the strip

The placement checks stop ``gpl-slice`` on any STA warning while the
constraints are read (a name or pattern that matches nothing), on any
``check_setup`` finding (an unconstrained endpoint, an unclocked register, an
input without a delay), on a macro that is not fixed, lies outside the core
or overlaps another, and on any supply pin that ``global_connect`` left off
a supply net of its own kind. They read each of the three modes in turn.
Each of the four conditions was seen to stop the check on a broken copy of a
placed slice: a false path to a port that does not exist, the output delays
removed, one macro moved onto another, and a tap's VDD disconnected with the
connection rules deleted. The clean database passed.

Rerunning a stage
-----------------

Each stage has a stamp, ``build/<level>/<stage>.stamp``, which holds the hash
of the stage's inputs: its script, ``flow/scripts/common.tcl``, the level's
pin rules, the previous stage's output and the settings that reach it. Make
checks every stamp on every run, and a stamp is rewritten only when that hash
changes. A stage therefore reruns when the content of an input changes, and
never because of a newer date alone. An unchanged database from a rerun
stage leaves every later stage alone.

- To rerun one stage after editing its script, run the target again, for
  example ``make place-slice``.
- To force a stage, delete its database, for example
  ``rm build/slc_slice/6_global_place.odb``.
- To run a stage by hand, give the same variables that ``mk/flow.mk``
  prints, for example::

    LEVEL=slc_slice INPUT=build/slc_slice/5_scan_swap.odb \
    OUTPUT=build/slc_slice/6_global_place.odb \
    SDC_FILE=constraints/slc_slice.sdc FLOW_TEST_PINS_FREE=1 SIGNOFF_MODE=func \
    FLOW_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
    openroad -no_init -threads 6 -exit flow/scripts/global_place.tcl

Synthesis settings
------------------

Both levels synthesize at the slow corner (``CORNER = WC``) with
``SYNTH_HIERARCHICAL = 1``, an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS =
-noabc``, which maps the arithmetic for delay. ``ASAP7_USE_VT`` is ``LVT RVT
SLVT``. LVT comes first, so flops and clock buffers are LVT, RVT is needed for
the cells that the wrappers instantiate, and SLVT is offered for the worst
paths. The first synthesis of the slice gave 31.6% SLVT cells, under the
specification's 35%. ``mk/flow.mk`` passes ``DONT_USE_CELLS`` on make's
command line with ``DFFHQx4`` added, because Yosys would map every flop to
DFFHQx4, which has no scan twin, and the platform overwrites the variable.
The same list reaches every OpenROAD stage as ``FLOW_DONT_USE``, so that
port buffering and repair keep to the cells that synthesis may use. Without
it, ``buffer_ports`` took ``HB3xp67`` for every port.

Slice floorplan
---------------

The core is sized from the synthesized netlist. The cell area is raised by a
quarter for scan flops, port buffers, the clock tree and repair, and the core
holds the macros and those cells at 54%, in a 3:1 shape that is never lower
than the data macros plus a 20 um strip. The first synthesis gave a core of
341 x 114 um.

- Every macro stands on the south edge in six mirrored pairs, west to east:
  the tags, the check bits, then the data ways in order. Each pair is MY then
  R0, so both pin edges face the channel between them, and the pin-free edges
  of neighbouring pairs abut. The tag channel is 33 um for its 1,040 pins,
  and the other channels share what is left in whole sites (15.55 um in
  slice route 5).
- The tags and check bits are only 46.8 and 42 um tall, which leaves a region
  about 67 um tall above them at the west end for the control logic (lookup,
  pending entries, pseudo-LRU, output stage) and for the traffic between the
  pins and the row. The first tag macro stands at the west edge of the core,
  so no logic lies west of the tags. An earlier floorplan kept an 18 um
  column there for the port logic, and every net between that column and
  the tag channel climbed over the tag macro's north edge, because the macro
  blocks M1 to M4. Those nets ran at two to four and a half times their half
  perimeter, clock leaves among them, and the global route overflowed at the
  channel's mouth.
- A strip about 29 um tall runs along the north edge over the data ways, for
  the east-west buses of the read chain and the write data. Every cell of the
  data array except the pair selects is fenced into it (an inclusive region),
  because the macros leave no horizontal track below it. The scan swap keeps
  each new scan flop in its predecessor's group, and before each
  legalization a repair buffer whose loads all stand in one fence joins that
  fence and is moved into it (``flow/scripts/fence_buffers.tcl``).
- Every pin is on the west edge on M4, from 2 um above the tag macros to the
  north corner, the request inputs in the south part of that span and the
  rest in the north part, in proportion to their counts.
- Rows stop 2 um from every macro.

The grid has M1 and M2 rails, M5 stripes every 5.4 um and M6 straps in pairs
every 10.8 um, which leaves about 1,600 of the 1,780 M6 tracks over the slice
to the top's crossing buses. Each SRAM gets its own M5 stripes, placed from
its own edge, so that no via lands on the end of its M4 supply bars. The
slice's supply pins are the M6 straps. Signals route on M2 to M5, the clock
on M4 and M5.

Top floorplan
-------------

The hub sits at the west end and holds all of the top's own cells at 54%,
with the same growth allowance, and is never narrower than 160 um. The four
slices follow in R0, so that every copy has its pins facing west, with
10 um channels between them and 11.88 um bands (44 rows) along the north
and south edges. The bands were 8.1 um up to top placement 9 and were
widened as design review finding DR-11 asks when M6 overflows over
``u_slice0`` (``runs/top_place_10.rst``). The register files stand in a column at the west end of the hub,
mirrored so that their pins face east, with the writeback buffer's region
beside them (see the lane regions below). At the hub's east end the column
took M2 and M4 from 105 of the exit's 141 um, and the buffer's logic piled
up around it (``runs/top_place_17.rst``). The requester pins are on the north edge over the
hub, the memory port on the south edge over the hub, and AHB-Lite, test,
clocks and resets on the west edge. The 1,344 requester pins need M7 beside
M5 on the 160 um of north edge. Signals route on M2 to M7. The first
synthesis gave a die of 1,577 x 135 um.

Slice routing view
~~~~~~~~~~~~~~~~~~

The slice's abstract obstructs every layer from M1 to V5 over the whole
macro, and M6 at its straps. Given such an abstract on a ``CLASS BLOCK``
macro, the global router also drops most of M6 over the slice. On the
placed strip of top placement 10 its M6 resources were 6,367,757 without
the slices and 3,696,877 with them. Copies of the abstract without its M6
obstructions, its M6 supply pins or its V5 obstruction left M6 at 3.70 to
3.91 M, and only a copy without the M5 obstruction restored it. An M5
routing blockage of the top's own over the same area costs M6 nothing.

The top's stages therefore read a routing view of the slice, written by
``flow/slc_top/route_view.tcl`` into ``build/slc_top/slice_view/`` from the
views that ``TOP_VIEW_DIR`` names. It is the abstract without its M5 and V5
obstructions, with the three timing views copied beside it. The script stops
unless each of the two layers has exactly one obstruction and it covers the
whole macro. The floorplan then places an M5 routing blockage over the
bounding box of each slice instance, found by master, so that no top wire
lands on the slice's M5. Detailed routing treats it as any other routing
blockage, and no top via can reach M5 under it, so V5 gets no blockage. The
hand-off abstract is not changed, and synthesis still reads the placed
views.

.. list-table:: M6 resources of the global router on the strip
   :header-rows: 1

   * - Slice abstract at the top
     - M6 resources
   * - no slices
     - 6,367,757
   * - hand-off abstract
     - 3,696,877
   * - routing view, M5 blockage at the top
     - 5,930,873
   * - as above with the V5 obstruction kept
     - 5,930,873
   * - routing view without the M6 straps (not usable)
     - 6,367,290

The last row shows that the slice's 11 strap rows and their spacing take the
remaining 7% of M6. The figures come from the placed database of top
placement 10 with zero congestion rounds and no layer adjustment
(``runs/top_place_11.rst``).

The router does the same one layer up: across each M6 strap row that the
abstract obstructs it gives M7 no capacity, although an M7 wire can cross
an M6 strap. On the route of top clock tree 7, 6,152 of the 6,260
capacity-free vertical gcells over the slices lay on a strap row. A trial
route of placement 18 with the strap rows as M6 blockages of the top's own
overflowed 17,952 (3,460 on M7), against 41,810 (26,044 on M7) with the
obstructions (``runs/top_grt_5.rst``). The routing view therefore also
leaves out the M6 obstructions. ``route_view.tcl`` writes the strap rows to
``slc_slice_m6.txt`` beside it, one rectangle in microns a line, and stops
if the abstract has none (it was seen to stop on an abstract without
them). The PDN stage, after ``pdngen``, places an M6 routing blockage over
each row at each slice instance in the instance's orientation, so that the
grid is built as before; the supply shapes of the ``3_pdn`` database had
the same counts on every layer as top placement 18's. The M6 supply pins
stay in the view. Top placement 22, the first with this view in the flow,
overflows 7,417 at its placed route (``runs/top_place_18.rst``).

Lane regions
~~~~~~~~~~~~

Global placement at the top runs for wire length and congestion only, and
the pins stay where the floorplan put them. A crossing register has its whole
fan-in in the hub and one slice pin as its load, so wire length alone pulls
it west and leaves a millimetre of wire between the register and the pin of
slice 3. ``flow/slc_top/regions.tcl`` therefore gives each lane an inclusive
region, made before global placement because the scan swap replaces the
flops:

- Lane k holds the forward crossing registers of ``g_lane[k].u_channel``
  (request, configuration, credit and completion) with their clock gates,
  and stage k of the writeback chain, found from the slice pins that feed it.
  Its region is the channel west of ``u_slice<k>`` over the full core height,
  and the first 30 um of the north and south bands beside the slice.
- The return registers of every lane (response, maintenance request, walker
  and sweep status, error pulses) join lane 0, in the channel between the hub
  and ``u_slice0``. The response routing, the buffer's slot state and the
  switch behind them take most of a cycle in the hub, so the long hop is
  the one from the slice's output register to this channel.

The writeback buffer (``u_wbuf``) has a region of its own beside its
register files at the hub's west end: the full core height, from the rows'
start at the column's 2 um halo, as wide as the buffer's cells with half
their area again at 45%. Started 1 um further east, it left a strip of 19
sites beside the endcaps in which a BUFx12f could not be legalized (top
placement 19). Cells that later stages add under the buffer's name, such as
the tie cells of the register files' constant pins, join its group before
each settling (``flow/slc_top/unit_groups.tcl``), because settling moves
only cells of class ``CORE`` and the tie cells were otherwise left over the
column, out of the legalizer's reach (``runs/top_place_18.rst``). Its read and write buses then stay short, and only its interfaces
cross the hub. Global placement runs at a target density of 0.45 at the
top, against 0.6 at the slice, because the hub's cells fill only about 40%
of it and at 0.6 the placer packed them against the hub's east end.

The long hops are then the hub-to-channel path of the request (edges 1 to 2)
and the slice-to-hub path of the response (edges 8 to 9), each with a whole
cycle. Global placement keeps every other cell out of the regions, and the
regions take about 7,300 um2, so the rest of the cells are spread over the
hub and the bands.

Timing-driven global placement aborts at the top in OpenSTA's required-time
search while it rebuffers (``rsz::Rebuffer::fullyRebuffer``, signal 6). With
``-keep_resize_below_overflow 0`` and the lane regions, its first timing pass
(the virtual repair and rebuffering of about 47,000 pins) completed in
10 minutes on two threads without the abort. That run was stopped there for
time, so whether the mode holds to the end is not known.

Repeater bands
~~~~~~~~~~~~~~

Repair places a long net's repeaters about every 110 um on the straight
line between its pins, which over a slice means over the macro, and
``settle_cells`` in ``flow/slc_top/region_fill.tcl`` then moves them onto
the band rows. A repeater whose driver moves too follows its driver into the
same band, so a chain never crosses the strip between hops. The band of a
whole chain is chosen before any cell moves:

- A chain whose driver already stands in a band over a slice stays in that
  band.
- The other chains are grouped by unit (the instance name up to the last
  ``/``) and ranked by the height of their driver pin. The lowest take the
  south band until it holds half of the unit's cells, and the rest go north.

Taking the band nearest to each chain's head instead sent nearly every chain
north, because the slice pins lie in the upper part of the west edge. In top
placement 11 that left 10,984 repeaters in the north bands and 1,384 in the
south, and the hops between them overflowed M6 over ``u_slice0``. With the
rule the split is 6,967 to 5,743, and the placed route's overflow fell from
326,333 to 151,328 (``runs/top_place_12.rst``). The chains ranked south
leave the hub downwards, so the hub's horizontal overflow trebled, and the
wire length rose by 3.4%.

Setup repair sees its new buffers where it put them, over a slice, and
settling then moves them into a band, about 50 um on average. In top
placement 12 that took the repaired -40.3 ps to -72.8 ps once legalized. The
detailed placement stage therefore repairs setup a second time on the
settled positions and settles that repair's few buffers in turn, which
brought the legalized top to -44.4 ps (TNS -0.35 ns, ``runs/top_place_13.rst``).

First global route
~~~~~~~~~~~~~~~~~~

``flow/slc_top/global_route.tcl`` routes M2 to M7 with adjustments of 0.5 on
M2 to M5 and 0.10 on M6 and M7 (0.15 until top placement 21; the plan allows
at most 0.15 on M6), and ``overflow_map.tcl`` sorts the router's
congested gcells by area of the strip (hub, channel, band, over a slice) and
counts the signals that cross the centre of ``u_slice0``. Over a slice only
M6 and M7 are free, and M6 is the only horizontal one, so the east-west
crossings compete for about 1,450 M6 tracks. The first route, on the global
placement, found 1,789 crossing signals and its overflow over ``u_slice0``
(``runs/top_grt_1.rst``), so the bands must grow and the crossing count must
come down before the top can route.

Until top placement 10 the router gave only 3 M6 tracks to a gcell over a
slice, about 600 over its height. With the routing view it gives 7, and the
crossings fit by count (about 2,070 tracks at the centre of ``u_slice0`` for
1,421 signals), but the placed route of top placement 11 still overflowed
by 326,333, because about 11,000 repeaters of the crossing buses stood in
the north bands (``runs/top_place_11.rst``). With the chains split between the bands
(section Repeater bands) the placed route overflows by 151,328, of which
M6 has 27,522 and the hub's horizontal gcells 45,105.

A gcell of this route is 0.57 um on a side and holds 8 or 9 tracks of M6 or
M7 at their 0.064 um pitch. An adjustment of 0.15 leaves 6 or 7 of them,
and 0.10 leaves 7 or 8. Over a slice those layers meet no pin and no cell,
and the overflow of top placement 21's placed route over ``u_slice0`` was
about 11 tracks a gcell column. With 0.10 in place of 0.15 the same
database's placed route overflowed 7,489 against 17,058
(``runs/top_place_18.rst``).

The top's grid has M1 and M2 rails and M5 stripes in the hub, channels and
bands, M6 straps on the slices' own strap tracks, M7 straps every 10.8 um
that cross the slices' M6 straps, and M8 and M9 pairs centred on the bump
rows and columns of the 50 um grid. VSS lies 1.2 um west (or south) of a bump
centre and VDD 1.2 um east (or north), so each bump lands on the strap of its
own net, and ``signoff/slc_top.toml`` feeds the grid at exactly those points.
The M9 straps are the top's supply pins. The vias from M6 to M7 use a cut
pitch of 0.34 by 0.08 um and those from M8 to M9 0.114 um, since the default
arrays break the deck.

Slice clock tree and routing
----------------------------

The slice's backend stages are in ``mk/backend.mk`` and use the same stamps.
From the clock tree on, every stage loads the slow and the fast corner
together (``flow/slc_slice/backend.tcl``), so that setup is repaired at SS and
hold at FF in one session. Each stage sets ``::clock_tree_built`` before it
reads ``constraints/slc_slice.sdc``, which then propagates the clock and
refers the port budgets to the mean register clock arrival. The stages before
the tree never set it, so their constraints are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - clock tree
     - ``flow/scripts/cts.tcl``
     - ``9_cts.odb``: tie cells, tree, clock steps, setup repair at SS, hold repair at SS and FF
   * - global route
     - ``flow/scripts/global_route.tcl``
     - ``10_global_route.odb`` and its guides, after repair on global-route parasitics
   * - detailed route
     - ``flow/scripts/detail_route.tcl``, then ``marker_recovery.tcl`` if markers at macro pins remain
     - ``11_detail_route.odb`` with decap and fill, and its extracted SPEF
   * - ECO
     - ``flow/scripts/eco.tcl``
     - ``11_1_eco.odb``: one incremental repair and route round on extracted parasitics
   * - final
     - ``flow/scripts/final.tcl``
     - ``12_final.odb`` and ``12_final.def``, then ``final.odb`` and ``final.gds``
   * - routed views
     - ``flow/scripts/write_routed_views.tcl``
     - ``routed_views/``: abstract, netlist, SPEF and one timing view a corner

The targets are ``route-slice`` (through detailed route), ``final-slice``
(database and GDS) and ``routed-views-slice``. ``SLICE_PLACED`` names the
legalized database that the tree starts from, by default
``build/slc_slice/8_detail_place.odb``.

- Every load of a tie cell first gets a tie cell of its own, since the kept
  module boundaries leave constants on the check-bit decoders, and one TIELOx1
  drove 375 pins at 1.09 ns of slew in run 17. Every clock gate is then split
  into ICGx3 clones of at most 16 registers within 30 um, by bisection on
  location, and each gate and clone stands at its registers' centre
  (``flow/scripts/clock_gates.tcl``). The tree is
  built from BUFx4, BUFx8 and BUFx12 LVT buffers, with BUFx12 at the root, on
  M4 and M5, for the free clock net only, so each clone is a sink of it and
  drives its registers directly. A tree below each gate made the builder hang
  the gate about 200 ps ahead of its registers, which the enable path lost.
  The clock wire estimate follows M5. The tree has no non-default rule, since
  repair after the tree stops with ODB-0445 on nets that carry one, and no
  dummy loads, since the builder picks an RVT inverter for them that it
  cannot find (CTS-0118).
- The builder puts the clock gates and SRAMs on one tree and the 414
  ungated registers on a second one (``clk_regs``), balanced by three delay
  buffers. Those drifted 250 ps from the first tree's long top nets on
  global-route parasitics, so the delay buffers are removed and the second
  tree's root buffer hangs on the first tree, at the level whose median
  comes nearest the gated registers' median.
- After the tree, each SRAM gets a BUFx8 beside its clock pin, whose input
  climbs the tree one level at a time until the pin arrives 50 ps before the
  registers' median as it stands then (``flow/scripts/sram_clocks.tcl``),
  taking only steps that bring it nearer that target. At each level the
  buffer is tried at its pin and beside the tree buffer that fed it, and the
  earlier arrival is kept. The wire buffers that the builder's net repair
  puts on long tree nets count as tree levels, since the data SRAMs' climb
  stopped at one before, one level up and 50 to 110 ps late. Each clone of the
  input registers' gate gets the same treatment until its latest register
  arrives 20 ps before the mean arrival that the port budgets count from, so
  that the request inputs need few hold buffers beside the pins.
- The tree stage then routes globally (resistance-aware), writes the route's
  parasitics per corner and reads them back over placement estimates, and
  repairs setup at SS and then hold at SS and FF. Nets that the repair leaves
  alone keep the route's values, and nets that it changes get placement
  estimates, which were about 140 ps optimistic in run 20. Repairing with the
  router's own parasitics took over two hours (run 18), and the router's
  incremental update after the repair crashed (run 19), so the stage leaves no
  route behind. Hold is repaired with a 15 ps margin, because flat timing of
  the array reads hold inside a block 4 to 6 ps worse than the block alone.
  Hold buffers are capped at 15% of the instances, and a repair that reaches
  the cap is reported rather than stopping the stage. The clock steps above
  are still judged on placement parasitics, which leaves the port registers
  spread over 180 ps after routing (``runs/slice_route_7.rst``).
- Global routing keeps 45% of M2, 30% of M3, 20% of M4 and 5% of M5 free. An
  overflowing route stops the stage and keeps its database beside it. Setup
  and hold are repaired on global-route parasitics, each repair outside the
  router's incremental mode and followed by a legalization inside it, since
  setup repair inside one incremental session stopped with GRT-0228. Slew
  is repaired with a 20% margin, since sign-off's extraction read clock gate
  enables up to 0.42 ns that this route's estimate passed. The
  kit has no antenna rules, so ``check_antennas`` only records that nothing is
  found.
- Detailed routing uses M2 to M5, so M6 holds only the straps. A marker that
  the router leaves at a macro pin gets one recovery round
  (``flow/scripts/marker_recovery.tcl``), in a session of its own on the
  database that the route kept beside its report, since the router keeps
  its own copy of the design within a session. The pin gets a BUFx2 of its
  own 2 um outside the macro's pin edge, the buffer is legalized with every
  other cell locked, the global router routes the changed nets
  incrementally and the detailed router runs again. In run 23 a tag SRAM's
  write-data pin was reached from M5 over the macro's pin column by a via
  whose M4 enclosure entered the macro, and rerouting that net, or every net
  within a micron of the markers, from the old guides gave the same route
  (slice route 8). Any other marker, or one left after the round, stops the
  stage.
- The ECO stage runs one round (a buffer at each input port that has none,
  setup and hold repair, incremental placement with the other cells locked,
  the wires of every touched net destroyed, incremental global and detailed
  route) when the routed slice misses setup or hold at no more than 300
  endpoints, or a port lacks its buffer. More misses than that are sent back
  to the tree. The round leaves buffer removal out, whose slew estimate
  crashed on routed parasitics, and slew repair, whose long-wire buffers
  rerouted badly into an SRAM input (run 20).
- A timing ECO round follows the first ECO round (``flow/scripts/timing_eco.tcl``,
  stage ``11_2_timing_eco``, ``make timing-eco-slice``), and the final stage
  reads it. A second round, ``11_3_timing_eco``, is written but not in the
  chain. The round runs on the previous stage's own extraction, with TT
  loaded beside SS and FF for the clock pin slew limit, and does the
  following:

  - It swaps cells on paths within 10 ps of failing at SS to their SLVT
    twins of the same width, so that no wire changes, and takes back a swap
    round that costs hold.
  - It moves a register that launches a failing path and has setup to spare
    on its inputs onto a nearby clock net that arrives earlier.
  - It gives each register or macro clock pin over 60 ps on the rising edge
    at TT a BUFx4 of its own. Clock gates are tree nodes and are left.
  - It makes a port register that arrives more than 41.9 ps before the
    port registers' mean at SS later by threshold voltage alone: the clock
    buffer of its gate becomes its RVT twin, and the gate too if needed. A
    repeater on the gate's clock net made the input registers 29 ps later
    at FF and cost 14.6 ps of input hold (run 27).
  - It repairs hold.
  - It puts a repeater of the driver's cell halfway along each signal net
    with a pin over 0.32 ns, with every load beyond that point behind it,
    and a BUFx4 at 70% of the way along a clock net from one buffer to one
    pin, such as an SRAM clock feed, where an Elmore estimate keeps the
    SRAM's arrival.

  New and resized cells are legalized with the rest locked, and only the
  nets whose pins changed or moved are routed again. Electrical repair is
  left out, as in the first round, since its long-wire buffers rerouted
  into an SRAM write-data pin at 417 ps. A round that has only threshold
  swaps to do writes its database without routing. The round reads the
  constraints with the test pins free, as every flow stage does, so its
  own reports time the scan paths at the functional period as well
  (``runs/slice_route_9.rst``, ``runs/slice_route_10.rst``).
- Every gap in the rows gets decap, widest first, then filler, before
  detailed routing, because the decap cells have M1 shapes that the router
  must see. The ECO removes them for its placement and fills again. Each
  routed stage writes its database before extraction, which drops the
  router's patches. The GDS is
  streamed by KLayout from the final DEF, with a copy of the platform's
  technology file under ``build/slc_slice/klayout/`` whose LEF list is
  relative to the DEF's folder. The SRAMs have no layout in the kit and stay
  empty cells.
- The routed abstract blocks M1 to M5 and their vias over the whole die and
  shows M6 only at the straps, so the top can route over the slice on M6 and
  M7. The placed views in ``views/`` are left as they are.

Every stage has run to GDS and routed views, last in run 28
(``runs/slice_route_10.rst``), whose timing ECO round on run 23's routed
database brings setup to +5.9 ps at SS and hold to +4.8 ps at FF. The sign-off command passes
every check on it but rtl, which is open on its ``tool:`` row.

Top clock tree and routing
--------------------------

The top's tree and global route stages are in ``mk/top_backend.mk`` and use
the same stamps as the stages before. ``TOP_PLACED`` names the legalized
database that the tree starts from, by default
``build/slc_top/8_detail_place.odb``, and both stages read the slice's views
from ``SLICE_VIEW_DIR``. The make variable ``TOP_VIEW_DIR`` names that folder
for every top stage from the floorplan on: the placed views by default, or
the routed views (``TOP_VIEW_DIR=build/slc_slice/routed_views``), which must
exist already. Synthesis always reads the placed views. Like the slice's stages, they load the slow and the
fast corner together (``read_backend_libraries`` from
``flow/slc_slice/backend.tcl``), with the slice's view of each corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``cts-top``, tree
     - ``flow/slc_top/cts.tcl``, at most 90 minutes
     - ``9_1_cts_balance.odb``, the balanced tree before repair, with
       ``9_1_cts_builder.odb`` after the builder and
       ``reports/cts_clocks.txt``
   * - ``cts-top``, repair
     - ``flow/slc_top/cts_repair.tcl``, at most 90 minutes
     - ``9_cts.odb``, after setup and hold repair, and
       ``reports/cts_timing.txt``
   * - ``global-route-top``
     - ``flow/slc_top/global_route.tcl`` with ``overflow_map.tcl``, at most
       300 minutes
     - ``10_global_route.odb`` and its guides, ``reports/congestion_top.rpt``,
       ``reports/overflow_top.txt`` and ``reports/global_route_timing.txt``

Every clock of the top passes one of the six clock muxes in the hub, so the
trees are built on the mux outputs and serve the functional clocks and the
slot clocks alike:

- ``u_hub_clock_mux`` drives the hub's registers, the lane registers in the
  channels, the writeback chain and the register files (``clk_cache``, or
  ``clk_slot0`` in test).
- ``u_fabric_clock_mux`` drives the AHB side (``clk_fabric``, or
  ``clk_slot0``).
- ``u_slice<k>_clock_mux`` drives slice k's clock pin and the eight lockup
  latches behind its chain (``clk_cache``, or ``clk_slot<k+1>``).

The slot clocks are generated on the slot cells' outputs and never on the
muxes, because two generated clocks on one pin stop the builder (CTS-0114).
The ring, its slot cells and the muxes stand together at the west edge, so
the test clock and the slot nets up to the muxes get no tree.

- The clock gates are split into ICGx3 clones of at most 16 registers, as in
  the slice (106 gates gave 1,365 clones), and only the six mux outputs get a
  tree. The builder's own insertion delay is switched off.
- The muxes and their select inverters are held in place and marked
  untouchable before the tree. Left free, the builder's net repair cloned
  them into the lanes and drove the clones through up to 1.3 mm of
  repeaters, out of reach of any balancing at the mux.
- Each register file clock pin gets a BUFx8 beside it, whose input climbs the
  tree until the pin arrives 50 ps before the registers' median.
- Each slice pin gets a BUFx24 beside it and is balanced so that it arrives
  at the registers' median less the slice's insertion delay. The insertion
  delay is read from the min and max clock tree path arcs on ``clk`` in the
  view of each corner. A view whose min arc is zero has no tree, and its
  setup, hold and clock-to-output arcs count from the pin, so its slice is
  balanced as a register at its pin. Otherwise the mean of the max rise and
  fall arcs is taken, as the builder would. The placed views give zero, with
  a max arc of 1,681 ps and a pin of 828 fF, which is the slice's whole
  unbuffered clock net.
- The slices cannot arrive earlier than their repeated wire allows, so the
  hub's tree is first delayed at its mux by BUFx12 stages until the latest
  slice fits, and each earlier slice then gets stages at its own mux. The
  stages take over every load of the mux, so the lockup latches follow
  their slice. They are added in batches sized from the batch before.
- In test mode the hub's registers and the AHB side's both run on
  ``clk_slot0``, but in func their clocks are unrelated and the AHB side's
  tree is about 1 ns shorter at SS. With test_mode held high, the fabric
  mux's slot 0 input therefore gets a BUFx12 of its own and BUFx12 stages
  on it until the clk_fabric registers' median meets the median of all
  registers (38 stages in tree 11, ``runs/top_cts_10.rst``). Func timing
  does not pass through that input. Without it every chain hop from the AHB
  side into the hub missed hold in shift and capture by up to 986 ps
  (``runs/top_signoff_1.rst``).
- The constraints are read again after balancing, so that the port budgets
  count from the balanced tree. Setup is then repaired at SS and hold at both
  corners with the slice's 15 ps margin, and the hold buffers are capped at
  12% of the instances, the slice's 15% scaled by the top's 8% area limit
  against the slice's 10%.

Since top clock tree 2 (``runs/top_cts_2.rst``) the hub's tree is not left
to the builder. ``flow/slc_top/clock_trunk.tcl`` places a trunk of buffer
chains from the hub mux along the south band to channel 3, with a tap for
the hub and for each of channels 1 to 3, moves the registers to their area's
tap, and lets the builder build below the taps only. Each slice pin gets a
chain of its own from its mux. The same script gives scan_enable a buffer
tree, so that it routes with the other nets.

Setup and hold repair is a stage of its own, so that it can run again on
the balanced tree without rebuilding it. The worst setup endpoints after
the tree are clock gate enables, which resizing cannot recover, and the
repair spent about 200 iterations on one of them (``runs/top_cts_3.rst``).
Each endpoint therefore gets at most 10 passes, the buffer removal move is
left out, and ``TOP_SETUP_ITERATIONS`` (600) is passed as the iteration
limit, although this version of the repair did not stop at it. Every
buffer and inverter that drives a clock net is marked untouchable first,
since the repair once swapped the hub's clock path to SLVT and moved the
hub's registers 106 ps earlier. Clock gates and muxes stay free, because the
repair stops with RSZ-3006 where it must buffer a data net into an
untouchable cell. ``global_connect`` skips untouchable cells (ODB-0383), so
the stage releases every held cell for its last connection and holds it
again; before that change the first routed top had 2,038 supply pins on no
net (``runs/top_route_1.rst``). Settling then moves the repairs' cells that stand over a
slice into a band, so setup and hold are repaired a second time on the
settled positions and that round's few cells are settled in turn
(``runs/top_cts_4.rst``).

The global route takes half of M2 to M5 and 15% of M6 and M7, as design
review finding DR-11 allows for M6, and stops after five extra rounds with
the overflow left in place, since it is read for where the overflow lies.
``overflow_map.tcl`` sorts the congested gcells by area of the strip. The
router's report names no layer in this version, only the direction, and
over a slice M6 is the only horizontal layer, so horizontal overflow over a
slice is M6's. The map also counts the nets named in the horizontal gcells
over each slice by kind, and the signals that cross the centre of each slice
by the unit that drives them. After the tree the stage then repairs slews
and loads (with the slice's margins of 20% and 10%) and setup (at most 300
iterations, 10 passes an endpoint) on the route's parasitics, each repair
legalized inside the router's incremental mode, as the slice's global route
stage does; top route 1, routed without that step, had 1,125 pins over the
slew limit at sign-off. Hold is left to the tree repair stage. On tree 11
the slew and load repair alone took about 100 minutes, four times the
route (``runs/top_cts_10.rst``). Timing is
then read on the route's parasitics at both corners.

The tree stage first reached its end in top clock tree 3
(``runs/top_cts_3.rst``), with setup and hold still failing, and its global
route is ``runs/top_grt_4.rst``.

No route of the top has yet come near zero overflow with timing nearly
met, so the stages after the global route have run only as a first pass
(``runs/top_route_1.rst``, ``runs/top_signoff_1.rst``). ``route-top`` runs the detailed router on the global route's guides for at
most ``TOP_DRT_ITERATIONS`` rounds and writes the database whatever markers
remain, printing their count as a miss. ``final-top`` checks the fill,
connects every cell to the supply (the held ones too, and stops if a supply
pin stays on no net), puts the hand-off abstract's M5, V5 and M6 strap
obstructions back into the slice's master, which the top was placed and
routed without, writes the final database and DEF, and streams the GDS with the kit's cells
and the slice's own GDS (``TOP_SLICE_GDS``), the register files staying
empty. Both extract with M8 and M9 given the extraction rules' resistance,
which the platform leaves out. The sign-off configuration of the top reads
the slice's routed views; CI's early check, which has only the placed
slice, names the placed views with ``-D slice_views``.
