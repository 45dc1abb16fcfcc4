=========================
Olivenite-SLC integration
=========================

Olivenite-SLC is delivered as one hard top block, ``slc_top``, 1,512 x 126 um, that contains
four copies of the hard slice ``slc_slice``. It sits between the CPU cluster fabric on its
north edge and the memory controller on its south edge, with AHB-Lite and test at its west
end. These notes give the chip team what it needs to place, clock, power and time the block.
The port behaviour is given in the Olivenite-SLC interface specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk_cache``
     - 1,066 MHz (0.938 ns)
     - the chip's clock generator, half the LPDDR4X-4266 clock
     - drives every functional flop and SRAM. Uncertainty 30 ps setup, 8 ps hold.
   * - ``clk_fabric``
     - 400 MHz (2.5 ns)
     - the CPU cluster fabric clock
     - asynchronous to ``clk_cache``. Uncertainty 75 ps.
   * - ``clk_test``
     - 500 MHz (2.0 ns)
     - the test controller
     - test modes only. May be stopped in func.

The block divides ``clk_test`` itself into five 100 MHz slot clocks, so the chip supplies
no slot clock. No clock leaves the block. The chip tree delivers ``clk_cache`` to one pin,
and the block balances it to 100 ps of skew over every flop and SRAM clock pin inside.

Resets
======

``rst_cache_n`` and ``rst_fabric_n`` are asynchronous, active low, and synchronized inside
the block. They may be asserted at any time.

- ``rst_cache_n`` must stay low for at least 32 ``clk_cache`` cycles, and ``rst_fabric_n``
  for at least 8 ``clk_fabric`` cycles, with their clocks running.
- At power-up both are asserted together. They may be released in either order. After a
  cache reset the block waits for the fabric domain to leave reset, copies the class table
  and sweeps its tags, then opens the requester ports (STATUS[4] set).
- The memory interconnect must be reset together with the cache domain, because a cache
  reset abandons an AXI burst in progress.
- Software must not expect any line to survive a cache reset, since dirty lines are lost.
- A fabric reset alone returns the shadow table to its reset values and leaves the cache
  running. Software rewrites the shadow before its next commit.
- The AHB-Lite manager must be reset by ``rst_fabric_n`` too. The block holds
  ``ahb_hreadyout`` low while ``rst_fabric_n`` is asserted and for two ``clk_fabric`` rising
  edges after it rises, so a transfer started then waits and is then carried out.
- In test mode both resets come straight from the pins.

Test
====

.. list-table::
   :header-rows: 1

   * - Signal
     - Hookup
   * - ``test_mode``
     - static, high in shift and capture. Change it only with the clocks stopped or both
       resets asserted.
   * - ``clk_test``
     - 500 MHz from the test controller
   * - ``scan_en``
     - one input for all slots, captured inside on ``clk_slot4``
   * - ``scan_in[7:0]``
     - heads of the 8 chains, captured on ``clk_slot0``
   * - ``scan_out[7:0]``
     - tails of the 8 chains, launched on ``clk_slot4``

- The block makes five slot clocks from ``clk_test``, each 100 MHz, 4 ns high, rising 2 ns
  apart. Slot 0 clocks the top's own flops and slots 1 to 4 clock slices 0 to 3.
- Each chain runs through the top's segment and then slices 0 to 3. Lockup latches at every
  slot crossing are inside the block.
- The block captures ``scan_en`` on slot 4 and passes it on to the slots in chain order, so
  the tester drives ``scan_en`` once per shift cycle and needs no per-slot timing.
- Shift and capture run at 100 MHz. No SRAM is written in shift.
- The slot ring and the reset synchronizers are not on the chains. The chains are balanced
  within each level.

Port timing budgets
===================

Every port is budgeted with ``-min 0``. The chip team's own logic must meet the outside
figure, and the block meets the rest of the period less uncertainty. Inputs are driven by
a BUFx4_ASAP7_75t_R and outputs load 5 fF, because no figure is given for either.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (in and out)
     - Left inside
   * - requester and response ports
     - ``clk_cache``
     - 420 ps
     - 488 ps
   * - memory port (AXI4 write)
     - ``clk_cache``
     - 470 ps
     - 438 ps
   * - AHB-Lite
     - ``clk_fabric``
     - 1.25 ns
     - 1.175 ns
   * - ``scan_in``
     - ``clk_slot0``
     - 4 ns
     - 5.97 ns
   * - ``scan_en``, ``scan_out``
     - ``clk_slot4``
     - 4 ns
     - 5.97 ns

The requester and response ports are registered next to their pins inside the block. ``test_mode``, ``rst_cache_n`` and
``rst_fabric_n`` are not timed as data.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Use
   * - ``slc_slice``
     - GDS
     - merged into the top's layout
   * - ``slc_slice``
     - LEF abstract
     - pins on the west edge on M4. VDD and VSS on M6, shown only at the straps, so the top
       can route over the slice on M6 and M7.
   * - ``slc_slice``
     - Liberty timing model, one file for each corner
     - timing of the top with the slice as a macro
   * - ``slc_top``
     - GDS
     - the block for chip assembly
   * - ``slc_top``
     - SDC for func, shift and capture
     - the block's clocks, port budgets and mode settings

The Makefile also builds the netlist and SPEF of each level. Timing models are written in a
session with one corner loaded, from an SDC with no driving cell on the clock port, because
a model written otherwise counts the driver into every arc. Every figure that rests on the
SRAM macros comes from their typical Liberty, derated by 10%, and is an estimate.

Power
=====

Power reaches the block from bumps on a 50 um grid, VDD and VSS alternating, through M9 and
M8. The block's M9 and M8 straps lie under the bump columns and rows. Below them, M7 straps
land on the slices' M6 straps and on the hub's own grid. The block has one supply, VDD, and
one ground, VSS, at 0.7 V nominal. Timing is signed off at 0.63 V (SS, 100 C) and 0.77 V
(FF, 0 C).

The static IR budget inside the block is 2.4% of the SS supply of 0.63 V (15.1 mV) at the
larger of the functional peak and the worst shift slot, of which 0.8% is in the slice and
1.6% in the top. The budget is counted from the bumps, so the chip's own package and bump
drop comes on top.

Routing layers
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power layers
   * - ``slc_slice``
     - M2 to M5
     - M1, M2 rails, M5 and M6 straps
   * - ``slc_top``
     - M2 to M7, with the crossing buses on M6 over the slices
     - M7 straps, M8 and M9 from the bumps

M8 and M9 over the block carry only its power grid.
