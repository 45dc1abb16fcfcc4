Top clock tree 13: clk_cache on a spine from the port (trial, not kept)
=======================================================================

The lane loops of ``top_cts_12`` showed the 5% derates costing lane 3's loop
of four hops 529 ps, because each slice's clock and the top's registers
share nothing after the ``clk_cache`` port. This trial put the sharing into
the tree: ``clk_cache`` ran from its port along the south band to channel 3
before any clock mux, each slice's mux stood in its own channel on that
spine, and the hub mux stood at the spine's end and drove the hub trunk back
west to the hub. The moved muxes' slot clocks got chains from the slot ring.
It is not a layout of record, and the mode (``TOP_CLOCK_SPINE=port``) was
taken out of the flow again.

Run
---

The tree stage's first session (``flow/slc_top/cts.tcl`` at commit
``47232d0``, 6 threads, ``TOP_CLOCK_SPINE=port TOP_FORWARD_SKEW_PS=0``) on the
placement of ``top_place_19`` (lane 3's forward registers beside slice 3) with
run 29's routed slice views, the same inputs as ``top_cts_12`` but for the
late tap. Three tries stopped early on the muxes (moving a FIRM cell,
ODB-0359; a dont_touch pin, ODB-0370; legalization pulling the hub's cells
back into the hub, then RSZ-3006 on the spine).

Balanced tree
-------------

::

  cts: port spine of 11 buffers to channel 3
  cts: register median from 1851.7 to 1851.7 ps, 0 delay stages, latest slice needs 1512.9 ps
  cts: u_slice0/clk from 459.7 to 1333.1 ps, 39 delay stages, target 1330.9 ps
  cts: u_slice3/clk from 992.0 to 1342.5 ps, 16 delay stages, target 1330.9 ps
  cts balanced: hub       13872 registers, clock arrival 1805.0 / 1852.1 / 1879.9 ps (min / median / max), spread 75.0 ps

The hub's registers now wait for the clock to run to channel 3 and back
(median 1,852 ps against 1,448 ps in ``top_cts_12``), and every slice pin
needs 16 to 39 delay stages of its own to meet them, so the unshared part of
each clock path stays about as long as before.

Lane 3's loop, the probe of ``top_cts_12`` on this tree (worst slack, ps, at
SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - (a)
     - (b)
     - (c)
     - (d)
     - Sum, derated
     - Sum, without derates
   * - ``top_cts_12`` (late tap 181 ps)
     - -106.7
     - -62.1
     - -222.5
     - -257.1
     - -648.4
     - -119.3
   * - port spine (no late tap)
     - -324.4
     - 168.7
     - -260.6
     - -254.6
     - -670.9
     - -194.0

The derates cost the loop 477 ps against 529, but the loop itself lost 75 ps
without them, so the spine gains nothing. Lanes 0 to 2 lost too (lane 0's
output to the writeback chain, -265.5 ps against -182.4 ps). A sharing tree
pays for its shared path with a longer path to the hub, whose registers are
at the far end of the strip from slice 3; the unshared latency that the
derates act on is then no shorter.
