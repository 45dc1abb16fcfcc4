Slice placement 4: the restructured slice RTL
=============================================

Runs 1 to 3 were set by RTL paths: the store read-modify-write through the
Hsiao decoder and re-encoder into the check SRAM's write data, the tag SRAM
output through eight tag decoders into the error payload register, and the
held-set compare into victim choice. The slice RTL was then changed so that
the check SRAM takes only the fill row or the row leaving the check-row
buffer, the tag row is registered as read and joined after the register,
the held-set compare moved a stage earlier, and read data is collected pair
by pair from the east end of the macro row. Floorplan and flow settings are
those of run 3. This run was made by the CI target on commit 0eab980, from
synthesis through detailed placement, six threads.

Tool lines::

  wns max -2.28
  tns max -22.64
  worst slack min 2.85
  cells 32603, SLVT 7058 (21.6%)
  check_floorplan: utilization: 52.9% (target 54% +- 3) ok

The worst path now runs from the victim choice (``u_lookup/s2_use_victim``)
into a pending entry's line register, 2.3 ps short with ideal clocks. It is
inside the target of 5% of the period (-47 ps) that this stage asks for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS, ideal clocks
     - -261 ps
     - -2.3 ps
   * - TNS
     - -467 ns
     - -0.023 ns
   * - Cells after repair
     - 35,072
     - 32,603
   * - SLVT share after repair
     - 29.0%
     - 21.6%

Not checked: global-route overflow (this run stops at detailed placement),
hold with a built clock tree, the fast corner and the test modes' timing.
