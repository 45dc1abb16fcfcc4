Top placements 23 and 24: the top of the RTL of 12a45b9
=======================================================

Both run ``make place-top FLOW_THREADS=6`` at commit ``ca2ca96`` in a
working tree of their own, with a copy of run 38's slice stages
(``SLICE_WAY_SELECTS=strip``, ``slice_route_14``). Synthesis of the top
gives 53,295 cells (93,125 um2 in Yosys's count, the slices as blocks),
against 53,073 for the RTL of ``8d5e0c4``.

.. list-table:: Detailed placement, SS, ideal clocks at the top
   :header-rows: 1

   * - Placement
     - Slice views
     - Setup
     - Failing endpoints
   * - 23 (trial)
     - run 38's placed views, which carry no clock tree
     - -422.5 ps, TNS -2.49 ns
     - 
   * - 24
     - run 38's routed views (``TOP_VIEW_DIR=build/slc_slice/routed_views``)
     - -390.1 ps, TNS -1.33 ns
     - 24
   * - 22 (RTL of ``8d5e0c4``)
     - run 28's views
     - +0.19 ps
     - 0

Placement 24 ends with 70,416 cells at 76% of the core. Every path worse
than -35 ps is in lane 3: the channel's ``swbc_done_entry`` registers into
slice 3 (-138.4 to -390.1 ps) and ``u_wbuf/done_valid[3]`` into the
channel's ``credit_forward`` and ``swbc_done_valid`` (-171.2 and
-112.7 ps). On the worst path a ``CKINVDCx16`` in lane 3's channel drives
the wire to slice 3's pin alone: 97.7 fF, 626.3 ps of wire and a slew of
1,892 ps at the pin, over Liberty's 320 ps limit, which the placement's
electrical repair left as it was. The slice takes that pin with 307.9 ps
of clock insertion at SS in its routed view. Why the repair left the net
unbuffered was not looked into. The top's tree and route on these views have
not run.
