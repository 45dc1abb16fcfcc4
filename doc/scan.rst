=============
Scan and test
=============

Every flop of the array is on a scan chain except the few that must not shift. We insert
scan ourselves with two odb scripts that run inside the flow's OpenROAD sessions, because
the stock DFT commands add no lockup latches and do not handle a scan flop that has only an
inverting output. Each level has 8 chains. The slice is stitched once and placed four times,
and the top stitches its own flops in front of the four slices.

ASAP7 has one rising-edge scan flop family, SDFH, and it has only a QN output. A chain
therefore inverts once for every flop it passes, and we record the parity of each chain for
the tester and the shift simulation.

Flow steps
==========

- ``flow/scripts/scan_swap.tcl`` runs after the floorplan, before global placement. It
  replaces every plain flop by the SDFH of the same drive, keeps D, CLK and QN, puts SE on
  the internal scan enable and ties SI low.
- ``flow/scripts/scan_stitch.tcl`` runs after global placement. It orders the scan flops by
  location, connects the chains from ``scan_in[i]`` to ``scan_out[i]``, adds the lockup
  latches at the top and writes the chain report.

Synthesis must not map to DFFHQx4, which has Q and no scan twin, so the flow puts it on
``DONT_USE_CELLS``. If one is found anyway, the swap gives it an SDFHx4 with an inverter on D.
Negative-edge and asynchronous-reset flops have no scan twin here, and the swap stops on any
that is not excluded.

Both scripts act on the open block and read global Tcl variables, which the caller sets
before ``source``. Each prints one summary line, and stops with an error where it cannot do
its work.

.. list-table::
   :header-rows: 1

   * - Variable
     - Script
     - Default
     - Meaning
   * - ``scan_level``
     - both
     - the block's name
     - ``slc_slice`` or ``slc_top``
   * - ``scan_exclude_file``
     - swap
     - ``flow/scan_exclude.txt``
     - instance patterns kept off the chains
   * - ``scan_enable_net``
     - swap
     - empty (found by query)
     - the internal scan enable, where the query cannot find it
   * - ``scan_tie_cell``
     - swap
     - ``TIELOx1_ASAP7_75t_R``
     - tie for SI until stitching
   * - ``scan_report_dir``
     - both
     - ``build/<level>``
     - ``scan_swap.txt``, ``scan_chains.txt``, ``scan_chain_order.txt``
   * - ``scan_chain_count``
     - stitch
     - 8
     - chains at this level
   * - ``scan_lockup_cell``
     - stitch
     - ``DLLx1_ASAP7_75t_R``
     - lockup latch at the top
   * - ``scan_slice_master``
     - stitch
     - ``slc_slice``
     - master of the hardened slices at the top
   * - ``scan_slice_chains``
     - stitch
     - ``build/slc_slice/scan_chains.txt``
     - the slice's chain report, read at the top for lengths and parities
   * - ``scan_output_lockup``
     - stitch
     - 0
     - 1 adds a latch between slice 3 and ``scan_out``

Scan enable
===========

The swap finds the internal scan enable as the net on the SE pins of the clock gates, since
``slc_clock_gate`` takes the scan enable there. It then walks back through the gates that
drive it. In the slice this must reach the ``scan_en`` port and no flop. At the top it must
reach exactly one flop, the ``scan_en`` capture flop in ``slc_shift_clocks``, and that flop
must be excluded. The slot clock cells have SE tied low, and tied nets are ignored.

Exclusions
==========

``flow/scan_exclude.txt`` lists a level and an instance pattern on each line, with ``*`` as
the only wildcard. The patterns match the names that synthesis gives the registers, whether
the wrapper's module is kept or flattened. A pattern that matches no flop or latch of its
level stops the swap, and ``scan_swap.txt`` lists every pattern's count and every excluded
instance.

.. list-table::
   :header-rows: 1

   * - Level
     - Pattern
     - Cells
     - Why
   * - top
     - ``*u_cache_reset_sync*stage*``, ``*u_fabric_reset_sync*stage*``
     - 2 each (DFFASRHQNx1)
     - asynchronous assertion, no scan twin
   * - top
     - ``*u_table_sync*u_cache_sync*``
     - 4
     - two-flop synchronizers of the table handshake, cache side
   * - top
     - ``*u_table_sync*u_fabric_sync*``
     - 6
     - the same, fabric side
   * - top
     - ``*u_shift_clocks*ring*``
     - 5
     - the slot clock ring on ``clk_test``
   * - top
     - ``*u_shift_clocks*scan_en_captured*``
     - 1
     - the ``scan_en`` capture flop on ``clk_slot4``

The slice has one clock and no synchronizer, so it has no entry. Its reset retiming register
is an ordinary flop and is scanned. The lockup latches are made by the stitch and are never
flops, so they need no entry. Because no synchronizer stage is scanned, no chain can end on a
synchronizer's first stage.

The counts above come from synthesizing ``slc_shift_clocks``, ``slc_reset_sync`` and
``slc_table_sync`` with the flow's settings. They are checked again on every swap.

Chains
======

The scan flops are cut into 8 stripes by height, with equal counts, so the lengths differ
by at most one. The lowest stripe goes to the chain whose ports are lowest on the edge.

- In the slice every port is on the west edge, so each chain runs east along the lower half
  of its stripe and back west along the upper half.
- At the top a chain runs east through its stripe of the hub, toward slice 0.
- Inside a half-stripe the flops are visited column by column, up one column and down the
  next. The column width is the square root of three times the area per flop, which
  balances the vertical sweeps against the zigzag in a column.

At the top the slice chains come in as fixed lengths, so the top's own flops are shared out
to make the whole chains, from ``scan_in[i]`` to ``scan_out[i]``, differ by at most one.

``scan_chains.txt`` has one row per chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - 0 to 7
   * - ``length``
     - scan flops from ``scan_in`` to ``scan_out``, the slices' included at the top
   * - ``segment``
     - scan flops of this level
   * - ``lockups``
     - lockup latches on the chain
   * - ``first``, ``last``
     - first and last flop, the last one inside ``u_slice3`` at the top
   * - ``parity``
     - 1 where the bit at ``scan_out`` is the inverse of the bit shifted in
   * - ``wire_um``
     - Manhattan length of the chain's connections at stitching

``scan_chain_order.txt`` lists every flop of this level by chain and position.

Lockup latches and shift timing
===============================

The slot clocks run at 100 MHz, 4 ns high, and slot k rises at 2k ns. The top's flops are on
slot 0 and slice k on slot k + 1, so a chain crosses from an earlier slot to a later one at
each of its four crossings.

Without a latch, a bit launched at slot A's edge reaches the first flop of slot A + 1 before
that flop's edge 2 ns later, so the bit passes two flops in one cycle and one bit is lost.
We put a DLLx1 on slot A's clock at each crossing. It is closed while slot A is high:

- Slot A launches at 0 ns. The latch holds the old bit until 4 ns, when slot A falls.
- Slot A + 1 takes the old bit at 2 ns, 2 ns after the latch closed, which is the hold
  margin of the crossing less the skew between the two slots.
- The new bit leaves the latch at 4 ns and is taken at 12 ns, 8 ns later.

The latch's clock is the root of the launching flop's clock, found by walking back through
the clock gates: the hub's clock mux output for the top's segment, and the slice's ``clk``
pin net for a slice. Each latch is placed in the channel west of the receiving slice, level
with its ``scan_in`` pin. The crossing into slice 0 uses a channel as wide as the one between
slices 0 and 1. Slice 3 and ``scan_out`` are both on ``clk_slot4``, so that end needs no
latch. The latches are named ``scan_lockup_<chain>_<crossing>``.

A lockup adds no shift cycle, so a chain of L flops brings a bit out L cycles after it goes
in, with its recorded parity.

Capture and the scan enable
===========================

The ``scan_en`` pin is taken by one unscanned flop on ``clk_slot4``, and its output, gated
with ``test_mode``, is the scan enable of every slot. When the pin falls for one shift cycle,
the flop changes the enable at a slot 4 edge (8 ns). Slot 0 sees it at its next edge 2 ns
later and slots 1 to 4 at 4 to 10 ns, so every slot captures exactly once, in chain order 0
to 4, and the enable is back before any slot's next edge. The path to slot 0 has 2 ns and is
timed in capture. The top shift simulation below drives exactly this sequence.

Shift simulation
================

``tests/scan/run_shift.py`` simulates a stitched netlist in Icarus with cell models that
Yosys builds from the kit's SS Liberty for the three Vt flavors, a latch-and-AND model for
the clock gates (their Liberty has no function), and the behavioural SRAM models in
``tests/models``. It writes the netlist from the database, ties every functional input low
and every reset pin high, and reads the lengths, parities and flop order from the chain
reports.

.. code-block:: sh

   tests/scan/run_shift.py --level slc_slice --odb build/slc_slice/<stitched>.odb \
       --chains build/slc_slice/scan_chains.txt --work build/scan/slc_slice
   tests/scan/run_shift.py --level slc_top --odb build/slc_top/<stitched>.odb \
       --slice-odb build/slc_slice/<stitched>.odb --chains build/slc_top/scan_chains.txt \
       --slice-chains build/slc_slice/scan_chains.txt --work build/scan/slc_top

Each run makes two checks on every chain, and prints ``scan: N passed, N failed``. It exits
non-zero on any failure or when the simulation does not finish.

- Shift. A pseudo-random stream goes into each chain and must come out after the chain's
  length, inverted where the parity is odd, for 128 cycles past the longest chain.
- Capture. One capture cycle follows, then a full shift. Each flop's probe records its QN
  before the capture and its inverted D at each of its own capture edges. Every clock edge
  in the capture window must find SE low, no flop may capture twice, every slot segment
  must capture, and the shifted-out bits must equal the recorded values, inverted once more
  for every flop passed. At the top the window is the shift cycle after ``scan_en`` falls,
  so a slot that changes mode in the wrong cycle fails it.

Bits that are unknown at capture (SRAM outputs never written, for example) are compared as
unknown, and the count is printed per chain.

The slice bench drives ``clk`` directly. The top bench runs ``clk_test`` at 500 MHz and
lets ``slc_shift_clocks`` make the slots, so the ring, the capture flop and the clock muxes
are in the simulation.

Placement check
===============

``scripts/check_floorplan.py`` holds a placed and stitched database, and the flow's
settings, to the floorplan and scan targets of the specification. It prints every figure it
measures and exits non-zero on any miss.

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py build/slc_slice/<placed>.odb slc_slice

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Top
   * - utilization (cells and macros over the core)
     - 54% +- 3 points
     - printed only
   * - die aspect
     - 3:1 +- 0.15
     - 12:1 +- 0.6
   * - macro keep-out
     - the flow's row halo of at least 2 um, with no row and no cell inside it
     - the same
   * - pin sides
     - every pin on the west edge
     - requests and responses north and memory port south, over the hub; AHB-Lite,
       ``scan_*`` and ``test_mode`` west
   * - macros
     - data and check macros on the south edge in mirrored pairs whose pin edges face a
       shared channel, tags west of them
     - slices west to east with their pins west and channels of at most 12 um, buffer
       macros in the hub
   * - routing layers
     - signals M2 to M5 in the flow settings and on the pins, grid up to M6, M6 strap pairs
       at least 10 um apart
     - signals M2 to M7, grid up to M9
   * - scan
     - 8 complete chains within one flop, every scan flop on exactly one, no plain flop
       left unexcluded, lengths and parities as in the chain report
     - the same, plus a lockup on the launching clock in the channel at every crossing

What was run
============

- The slice flow from the floorplan to detailed placement, with both scripts, on the full
  slice netlist (5,145 flops). The check passed every item and the bench all 16 checks.
  The run record is in ``runs/slice_scan.rst``.
- The bench failed, as it must, with one SI pin cut (both checks of that chain) and with one
  SE pin held high (that flop shifted in the capture cycle).
- The check failed, as it must, with one slice pin moved to the east edge.
- The swap ran on ``slc_shift_clocks``, ``slc_reset_sync`` and ``slc_table_sync`` synthesized
  alone, and found every pattern and the capture flop. It stopped on a pattern that matched
  nothing.
- The top-level stitch and the top bench have been run only on a small test layout of four
  hardened blocks outside the repository, with the real ``slc_shift_clocks``. There the
  bench passed, and failed with one lockup latch removed and with one slice's scan enable
  taken from the pin instead of the capture flop.
- The top has not been through the flow yet, so neither the top nor the array has been
  simulated.
