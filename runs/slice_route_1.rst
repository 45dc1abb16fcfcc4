Slice route 1: SRAM clock pins hung on the register tree
======================================================

The first clock tree run took the twelve SRAM clock pins off the clock net,
built the tree on the registers alone, and then joined each SRAM clock pin
to the net of the free tree (the part that no clock gate drives) whose
driver arrival was closest to 50 ps before the mean register clock arrival.
It started from the legalized slice of slice_place_4 (a copy of that run's
``8_detail_place.odb`` and ``1_synth.v``), six threads, slow and fast
corners loaded together.

Tool lines::

  worst slack max -211.20
  cts: mean flop clock arrival 364.9 ps, SRAM clock arrivals 338.8 to 546.2 ps
  cts: u_data/g_data\[3\].u_data_sram/u_macro clk on clknet_leaf_43_clk_regs
  cts: u_data/g_data\[7\].u_data_sram/u_macro clk on clknet_leaf_43_clk_regs
  [INFO RSZ-0046] Found 5209 endpoints with hold violations.
          0 |  ... | -375.082 | -241678.438 | u_data/g_data[7].u_data_sram/u_macro/wd_in[45]
  [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The east end of the slice holds the data ways and almost only registers
behind clock gates, so the free tree has no net there. Five data SRAMs fell
back to the same leaf net near the middle of the row, more than 100 um away,
and their clock pins arrived at up to 546 ps, about 180 ps after the mean
register. Every path into them then missed hold by up to 375 ps, and hold
repair stopped at its cap of 10% of the cells with 3,912 buffers in place.

The tree itself is unbalanced. The slice has 163 clock gates, and the large
ones (566, 512 and 242 registers behind ``u_lookup`` stage gates) get three
or four buffer levels below the gate. Registers behind those gates arrive at
about 370 ps, free registers at 150 to 230 ps, and the gates' own clock pins
at about 170 ps. The worst setup path after the tree runs from a register
behind a gate into the enable of another gate (``u_lookup/u_stage2_row_gate``)
and loses the full difference, 211 ps.

Fix
---

The SRAM clock pins stay on the clock net (run 2), and the tree builder puts
them on its macro tree, balanced to the registers' insertion delay. The
gate skew is not fixed by this run. The fix is to split each large clock
gate into clones of about 24 registers each before the tree is built, by
location, so that no gate drives more than one buffer level.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - WNS (SS)
     - -211 ps
     - -299 ps
   * - Worst hold (SS and FF)
     - -375 ps at 5,209 endpoints
     - -272 ps, with 3,912 hold buffers at the cap
   * - Register clock arrival
     - 149 to 446 ps
     -
   * - SRAM clock arrival
     - 339 to 546 ps
     -

Not reached: routing, the fast corner's figures after repair, sign-off.
