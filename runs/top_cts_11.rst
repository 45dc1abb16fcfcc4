Top clock tree 11: tree 12 on slice views with wire parasitics (stopped by a crash)
===================================================================================

A trial of the top's flow on slice views whose timing counts the slice's
wire parasitics, to see its placement, its tree and its repair before the
slice of the mended RTL has routed views. It is not a layout of record.

Run
---

In a second working tree at commit ``b2126ea``, with a build folder of its
own: the slice stages through detailed placement copied from the main build
(the RTL of ``120dcf3``, run 30), the slice's placed views written from
them (``make views-slice FLOW_THREADS=6``), and the slice's routed views of
run 29 (the RTL of ``8d5e0c4``) written one corner a session by
``flow/scripts/write_routed_views.tcl`` of that commit from run 29's final
database, into ``build/slc_slice/routed_views29``. Then ``make
build/slc_top/9_3_test_hold_fast.odb FLOW_THREADS=5
TOP_VIEW_DIR=build/slc_slice/routed_views29`` with the slice's views,
chains and placed databases held by ``-o``. So the top's RTL is the mended
one, and the slice views are those of the older slice: their ports and
abstract are the same, their timing is not.

Synthesis, placement
--------------------

- Synthesis: 92,287.9 um2 of cell area in Yosys's count.
- The slice view's insertion (the tree stage's own line): 520.9 ps at SS
  and 362.9 ps at FF, against 236.3 ps in the views without parasitics.
- Detailed placement: -49.75 ps setup at SS (TNS -0.07 ns), -26.26 ps
  hold, 57,863 cells, 76% utilization. Placement 22 on the views without
  parasitics met its stage at +0.19 ps.

Tree stage (its own lines)
--------------------------

::

  cts tree: all       16320 registers, clock arrival 478.7 / 1034.0 / 1105.8 ps (min / median / max), spread 627.1 ps
  cts: register median from 1034.6 to 1427.2 ps, 17 delay stages, latest slice needs 1432.2 ps
  cts: test mode: AHB side register median from 178.6 to 1374.5 ps (296 registers), 51 delay stages, hub register median 1373.9 ps
  cts balanced: all       16320 registers, clock arrival 989.7 / 1433.8 / 1504.8 ps (min / median / max), spread 515.2 ps
  cts balanced: u_slice0/clk at 927.6 ps, target 913.0 ps, +14.7 ps
  cts balanced: u_slice1/clk at 958.2 ps, target 913.0 ps, +45.2 ps
  cts balanced: u_slice2/clk at 943.0 ps, target 913.0 ps, +30.0 ps
  cts balanced: u_slice3/clk at 911.3 ps, target 913.0 ps, -1.7 ps

With 520.9 ps inside the slice, the slices' clock pins cannot come early
enough, so the stage delays every hub register by 17 stages, about 390 ps,
to 1,427 ps. The channels of lanes 1 to 3 keep a spread of 416 to 499 ps
after balancing (channel 0: 89.8 ps).

Repair stage
------------

The setup repair found 2,281 endpoints and ran its 600 iterations
(``TOP_SETUP_ITERATIONS``) at -292.2 ps without a change of the worst,
``u_slice3/cfg_new_log2[0]``. The session then stopped on an assertion in
``rsz::Resizer::journalEnd`` (``std::stack::top() ... Assertion
'!this->empty()' failed``, Signal 6), called from the setup repair, so the
stage wrote no database and the test-hold stages did not run.

A probe on the balanced database (``9_1_cts_balance.odb``, both corners,
placement parasitics): -346.6 ps at SS on that pin. The path starts at
``g_lane[3].u_channel/cfg_new_log2[0]``, clocked at 1,393 ps behind the hub
mux's 17 delay stages, the trunk and channel 2's tap with 6 delay stages;
its data path is 737 ps (121 ps clock to output, then a BUFx10 and seven
BUFx6f wire buffers, and an INVx1 of 175.4 ps at the slice pin); the slice's
pin is clocked at 804 ps after the edge through the slice mux and nine
BUFx16f stages. The next endpoints are the slice's other inputs from the
lanes (``cfg_inject_valid``, ``sreq_line``, ``sreq_wstrb``, ``sreq_id``,
-314 to -282 ps).

What this shows for the next top run: on views with wire parasitics the
tree stage's balance pushes the hub late by about 390 ps, and the long lane
to slice wires then miss by about 300 ps, which the repair does not touch;
and a repair that runs into its iteration bound can end in that crash.
Not run: the test-hold stages, the global route and anything after them.
