===============================
Slice scan insertion, first run
===============================

We ran the slice flow from the floorplan to detailed placement on the first full slice
netlist (5,145 flops, 160 clock gates, synthesized from ``rtl/`` with
``flow/slc_slice/config.mk``), with the scan swap after the taps and the stitch after global
placement. The placed database then went through the placement check and the shift
simulation.

The scripts' own lines::

   scan_swap: slc_slice swapped 5145 flops (SDFHx1_ASAP7_75t_L 5145), 0 D inverters, excluded 0 by 0 patterns,
     0 already scan, 0 latches left, SE on scan_en, SI on scan_si_tie_lo
   scan_stitch: slc_slice 8 chains of 643 to 644 own flops, 0 lockup latches, parities 01111111,
     11115 um of chain wire

From the chain report:

.. list-table::
   :header-rows: 1

   * - Chain
     - Length
     - Parity
     - Chain wire (um)
   * - 0
     - 644
     - 0
     - 1,649
   * - 1 to 7
     - 643
     - 1
     - 1,058 to 1,546

The placement check passed all 33 items (``check_floorplan: 33 passed, 0 failed``), with
utilization at 53.9%, a die of 343.55 x 116.37 um (2.95:1), M6 strap pairs 10.8 um apart and
about 1,663 free M6 tracks over the slice. The shift simulation passed the shift and the
capture check on all 8 chains (``scan: 16 passed, 0 failed``, 2.5 minutes). Up to 64 of a
chain's captured bits were unknown, mostly from SRAM outputs that the bench never writes.

An earlier netlist of 922 flops had missed the die aspect. Its cells were too few to make
the core taller than the data macros plus the logic strip, so the core came out wider than
3:1. The full netlist sets the height itself, and nothing was changed for it.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Scan flops
     - Die (um)
     - Aspect
     - Utilization
     - Check
   * - earlier, 922 flops
     - 922
     - 298.73 x 106.38
     - 2.81:1 (miss)
     - 54.5%
     - 32 passed, 1 failed
   * - full
     - 5,145
     - 343.55 x 116.37
     - 2.95:1
     - 53.9%
     - 33 passed, 0 failed

With one SI pin cut (``u_pending/g_entry[3].line_q[25]``, 300 flops into chain 3) the
simulation failed that chain in both checks, as it should (``scan: 14 passed, 2 failed``).

Not checked here: shift and capture timing (no STA was run on the stitched database), hold
repair on the chain connections, routing, and the top.
