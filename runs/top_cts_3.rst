Top clock tree 3: the tree on top placement 11, and a repair that ends
======================================================================

Every run of this record started from the repaired top of top placement 11
(``8_detail_place.odb``, -129.3 ps with ideal clocks) with ``make cts-top
FLOW_THREADS=5 TOP_VIEW_DIR=build/slc_slice/routed_views``, the placed
database held by ``-o``. The tree stage is now two stages (section Top clock
tree and routing of ``doc/flow.rst``): ``flow/slc_top/cts.tcl`` builds and
balances the tree and writes ``9_1_cts_balance.odb``, and
``flow/slc_top/cts_repair.tcl`` repairs setup and hold on it and writes
``9_cts.odb``, so that a repair can run again without the tree.

Two changes went into the tree itself:

- The hub tap's fold allowance is 170 ps instead of 250 ps, the figure of
  the trial that counted every hub register (``runs/top_cts_2.rst``).
- ``fanout_tree`` in ``flow/slc_top/clock_trunk.tcl`` passes a span to the
  slice's ``split_sink_group``, which has taken a span limit since the
  slice's own tree stage began grouping clock gates within 30 um. The first
  run stopped at once::

    Error: cts.tcl, 93 wrong # args: should be "split_sink_group sinks max_sinks max_span"

  The scan enable tree groups by count alone, so the span is 2,000 um, more
  than the strip. The tree stage as landed could not have run.

Tree and balance (run 2)
------------------------

The stage took 31 minutes to the balanced tree (42 in top clock tree 2)::

  cts: hub trunk of 11 spine buffers to channel 3, 4 back to the hub from x = 591.3 um
  cts tree: hub       13948 registers, clock arrival 949.6 / 1006.5 / 1065.9 ps (min / median / max), spread 116.3 ps
  cts tree: channel 3   202 registers, clock arrival 873.8 / 979.6 / 982.6 ps (min / median / max), spread 108.8 ps
  cts: tap hub register median 1005.8 ps after 0 delay stages, target 1005.8 ps
  cts: tap channel3 register median 1003.1 ps after 1 delay stages, target 1005.8 ps

With the smaller allowance the hub's registers come 26 ps after channel 3's
instead of 120 ps before, so the hub tap needs no delay stage (five before)
and the other taps are brought to the hub. The register median before the
slices are balanced is 1,006 ps, 43 ps later than in top clock tree 2,
because the hub's tree, not channel 3, now sets the target. Between the
two runs 80 ps of allowance moved the hub by 146 ps, so about 185 ps would
have put the two together (on different placements, so an estimate).

The hub mux then got five stages for the latest slice, and the slices were
balanced as before::

  cts: register median from 1005.8 to 1119.4 ps, 5 delay stages, latest slice needs 1122.2 ps
  cts balanced: all       16320 registers, clock arrival 1064.7 / 1121.0 / 1181.0 ps (min / median / max), spread 116.3 ps
  cts balanced: u_slice0/clk at 931.8 ps, target 910.0 ps, +21.8 ps
  cts balanced: u_slice1/clk at 967.3 ps, target 910.0 ps, +57.3 ps
  cts balanced: u_slice2/clk at 954.3 ps, target 910.0 ps, +44.3 ps
  cts balanced: u_slice3/clk at 911.2 ps, target 910.0 ps, +1.2 ps
  tree slow: setup -246.7 ps, tns -212243.4 ps, hold -126.1 ps
  tree fast: setup 78.4 ps, tns 0.0 ps, hold -103.8 ps

The spread over all registers is 116 ps (150 ps in top clock tree 2), and
3,030 endpoints fail setup (6,250). The worst are again clock gate enables
in the hub (``u_wbuf/u_stage_gate``, the request and response queues'
entry gates), at up to -246.7 ps.

Why the repair did not end
--------------------------

Run 2 went on into the repair as the stage stood then (``repair_timing
-setup -repair_tns 100``). After 17 minutes it had done 500 iterations,
about 18 a minute, and its worst slack was -260.3 ps against -246.7 ps at
the start. It had spent iterations 40 to 238 on one endpoint without
gaining a picosecond::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -246.741 |   -71964.1 |  -213442.7 |   3030 | u_wbuf/u_stage_gate.u_icg_split1/ENA
      238* | ... | -244.748 | ... |   3030 | u_port2/u_request_queue/g_entry\[1\].u_gate.u_icg_split15/ENA
      490* |      14 |     219 |       50 |      0 |    23 |    +0.0% | -260.344 |   -70549.5 |  -322561.1 |   3030 | u_port2/u_response_queue/g_entry\[8\].u_gat

Backtraces of the running process (gdb, six samples) were in
``Search::findRequireds`` after each move, or in the buffer removal move's
``Resizer::estimateSlewsAfterBufferRemoval``, which builds pin path names
while it sorts. The same repair on the balanced tree of top clock tree 2,
on one thread, ran at about 60 iterations a minute, and leaving out buffer
removal there gave the same rate and -153.2 ps against -165.1 ps after 300
iterations. A clock gate enable fails because the gate is clocked about
one gate delay before the registers that launch its enable, which no
resizing of the enable logic recovers, and the repair may spend up to its
limit of passes on each such endpoint. Run 2 was stopped by its process id
after 17 minutes of repair.

Fix: each endpoint gets at most 10 passes (``-max_passes 10``), buffer
removal is left out, and ``-max_iterations`` is set from
``TOP_SETUP_ITERATIONS`` (600).

Run 3: the repair ends, but moves the clock
-------------------------------------------

The repair stage alone on run 2's balanced tree ended by itself::

      final |       0 |    1849 |      522 |      5 |    48 |    +0.0% | -286.858 |   -19274.1 |  -173044.1 |   4688 | u_port2/u_request_queue/g_entry\[1\].u_gate.u_icg_split13/ENA
  cts repair: setup repair took 8.4 min
  [INFO RSZ-0032] Inserted 9941 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  cts repair: hold repair took 4.1 min, 9941 cells and 724.7 um2 added (4.9% of the cell area)
  cts: hub       13954 registers, clock arrival 938.6 / 1014.3 / 1076.0 ps (min / median / max), spread 137.3 ps
  cts: u_slice1/clk at 967.3 ps, target 804.0 ps, +163.3 ps
  cts slow: setup -287.0 ps, tns -258043.7 ps, hold -50.0 ps
  cts fast: setup 3.4 ps, tns 0.0 ps, hold -68.0 ps

The iteration counter reached 3,526, so ``-max_iterations`` does not bound
that count in this version, and the bound was not needed. The setup TNS
fell from -213.4 to -173.0 ns, but the worst slack got worse and the hub's
registers came 106 ps earlier. The repair had swapped 24 cells on the hub's
clock path to SLVT: the mux's delay stages, the trunk root, the spine, the
return chain and one branch of the builder's tree (a query of the clock
nets' drivers found 24 SLVT cells, none before repair). Every slice pin then
arrived 108 to 163 ps after its target. The hold repair reached its cap
with 9,941 buffers and left -68.0 ps at FF. The summary's 1.8% counts only
cells named ``hold*``; the buffers added are 4.9% of the cell area.

Fix: before repair, every buffer and inverter that drives a clock net is
marked untouchable (``dbInst setDoNotTouch``). Run 4 marked every driver of a
clock net, clock gates and muxes too, and stopped at the first move::

  cts repair: 2509 clock cells held
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_wbuf/stage_load

so run 5 holds buffers and inverters only.

Run 5
-----

The repair stage again on run 2's balanced tree, with the clock buffers
held. It took 19 minutes with reading and reports::

  cts repair: 1032 clock buffers held
      final |       0 |    1825 |      522 |      5 |    48 |    +0.0% | -285.132 |   -49240.6 |   -72832.8 |   1642 | u_port2/u_request_queue/g_entry\[1\].u_gate.u_icg_spl
  cts repair: setup repair took 8.4 min
  cts setup slow: setup -285.1 ps, tns -72832.8 ps, hold -125.2 ps
  cts repair: hold repair took 4.8 min, 9941 cells and 724.7 um2 added (4.9% of the cell area)
  cts: all       16320 registers, clock arrival 1064.6 / 1121.2 / 1181.0 ps (min / median / max), spread 116.4 ps
  cts: u_slice1/clk at 967.3 ps, target 910.1 ps, +57.1 ps
  cts slow: setup -284.6 ps, tns -131070.3 ps, hold -50.0 ps
  cts fast: setup 3.6 ps, tns 0.0 ps, hold -90.3 ps
  cts: cells 83867, SLVT 20.4%, cell area 14720 um2, hold buffers 1.5% of it

The tree now keeps its balance through repair: the register arrivals and
the slice pins are within 8 ps of the balanced tree. Setup repair took the
TNS from -213.4 to -72.8 ns and the failing endpoints from 3,030 to 1,642.
The worst slack got worse, from -246.7 to -285.1 ps, on the entry gates of
port 2's request queue, which had been -244.7 ps, so a move elsewhere on
their enable logic cost them 40 ps. The hold repair reached its cap of 12%
of the instances with 9,941 buffers (4.9% of the cell area, within the 8%
limit), left -50.0 ps at SS and -90.3 ps at FF (``g_lane[0].u_channel``
return registers), and cost 58 ns of setup TNS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 2 (top placement 10)
     - Top clock tree 3 (top placement 11)
   * - stage time to the balanced tree
     - 42 min
     - 31 min
   * - hub delay stages at its tap
     - 5
     - 0
   * - spread over all registers, balanced
     - 150.2 ps
     - 116.3 ps
   * - slice pins against their targets
     - +5 to +55 ps
     - +1 to +57 ps
   * - setup before repair, SS
     - -318.3 ps, TNS -353.3 ns, 6,250 endpoints
     - -246.7 ps, TNS -212.2 ns, 3,030 endpoints
   * - hold before repair, SS and FF
     - -121.6 ps, -131.5 ps
     - -126.1 ps, -103.8 ps
   * - setup repair
     - did not end
     - 8.4 min, -285.1 ps, TNS -72.8 ns, 1,642 endpoints
   * - after hold repair, SS setup and hold
     - not reached
     - -284.6 ps, TNS -131.1 ns, hold -50.0 ps
   * - after hold repair, FF setup and hold
     - not reached
     - +3.6 ps, hold -90.3 ps
   * - hold buffers
     - 9,783 in a scratch repair (cap reached)
     - 9,941 (cap reached), 4.9% of the cell area
   * - cells
     - 72,598 before repair
     - 83,867 (20.4% SLVT)

What failed or went unchecked:

- Runs 1, 2 and 4 stopped (above). Run 3's database was overwritten by run
  5; its figures are from its log. No run met setup or hold.
- The clock gate enables are not repaired by any of these runs. Their
  deficit comes from the tree (the gate is clocked one gate delay and a
  leaf buffer before the registers that launch its enable), so the enable
  logic must be closed with that known, for example with a clock latency on
  the gates' clock pins in the placement stages.
- Slew and skew within each slot in shift, and the scan enable's capture
  timing on this tree, were not measured.
