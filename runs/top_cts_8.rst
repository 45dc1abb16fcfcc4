Top clock tree 8: where the hold repair goes, and an input tap (not kept)
=========================================================================

Top clock tree 7 (``runs/top_cts_7.rst``) needed 9,422 hold buffers, and
the stage counted 18,840 cells (9.0% of the cell area) against the top's 8%.
This record traces those misses, and tries one change to the tree.

Diagnosis
---------

A session of our own read the balanced tree of top clock tree 7
(``9_1_cts_balance.odb`` of top placement 18, placement parasitics, the
stage's constraints). It listed every endpoint that misses hold at FF, by
the kind of its startpoint and by the unit of its endpoint:

  4,720 endpoints miss hold at FF, 224.6 ns of negative slack in all
  every one of them starts at an input port (821 ports)
  u_port0 to u_port3   3,107   (request queue entries, up to -90.3 ps)
  u_wb_chain             536
  u_ahb_regs             270
  u_table_sync           254
  g_lane[0] to [3]       217
  u_slice1, u_slice2     171
  u_wbuf                  99
  u_axi_wr                62

The worst path runs from ``req3_wdata[49]`` to a request queue entry of
``u_port3``:

- The input delay counts from the reference pin that the port budgets use,
  ``u_port3/rsp_data[113]/CLK``, at its early arrival: 637.3 ps at FF.
- The entry's clock arrives late, at 728.2 ps.
- The two clock paths share the trunk down to ``clock_trunk_return_2``,
  where they stand at 425.3 ps early and 483.9 ps late. The timer credits
  no common path between an input's reference pin and the capturing
  register, so those 58.6 ps of derate stay in the check.

The port budgets' -min of 0 is the specification's limit. The top's clock
insertion is about 730 ps at FF, so the derates of 5% each way alone leave
about 73 ps of hold to build on every input bit, one BUFx2 of about 13 ps
at a time. No miss at this stage starts at a register.

Trial: an input tap
-------------------

``flow/slc_top/cts.tcl`` was given a tap of its own for the hub's sinks
whose registers mostly capture a request, response or AXI input:

- 2,653 registers capture an input, and 481 hub sinks moved to the new tap.
- The tap balance aimed that tap 35 ps before the others at SS and brought
  it to 977.9 ps, against 1,008.8 ps for the hub tap. That is inside the
  46.9 ps that the specification allows a port register from the mean.

It was run from the tree's balancing stage on top placement 18, in a copy
of that build (``make global-route-top FLOW_THREADS=5``). Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 7
     - Tree 8 (input tap)
   * - worst hold at FF on the balanced tree
     - -90.3 ps
     - -80.5 ps (``u_port0`` request queue entry)
   * - hold misses at FF, negative slack in all
     - 4,720, 224.6 ns
     - 4,905, 184.6 ns
   * - hold repair
     - 9,422 buffers
     - 9,919 buffers until the repair's buffer cap (RSZ-0060), then 6,744
       more in the second round
   * - cells at the end of the stage
     - 97,615
     - 97,532
   * - end of the stage
     - -241.0 ps, TNS -76.5 ns
     - -238.2 ps, TNS -45.4 ns; hold +23.7 ps at SS and +1.9 ps at FF
   * - global route overflow
     - 76,339
     - 72,470 (M7 36,047)
   * - setup at global route
     - -387.4 ps
     - -536.2 ps

At FF the tap's registers gained only 12 ps against the reference pin,
because the derates over the shared trunk stay. The repair's volume did not
fall, and the route's timing got worse, so the change was not kept.

What was not run: detailed routing, and a tree whose trunk is shorter.
