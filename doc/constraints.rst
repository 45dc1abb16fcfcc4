Constraints
===========

Each level has one SDC for all three modes, ``constraints/slc_slice.sdc`` and
``constraints/slc_top.sdc``. The mode comes from the Tcl or environment
variable ``SIGNOFF_MODE`` (``func``, ``shift`` or ``capture``), and any other
value stops the read. Times are in ps and loads in fF, the units of the ASAP7
Liberty files. Both files are arranged by clock, then by interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Waveform
     - Uncertainty (setup, hold)
     - Modes
   * - ``clk_cache``
     - top port ``clk_cache``, slice port ``clk``
     - 938 ps
     - 0, 469
     - 30, 8 ps
     - func
   * - ``clk_fabric``
     - top port ``clk_fabric``
     - 2,500 ps
     - 0, 1,250
     - 75, 75 ps
     - func
   * - ``clk_test``
     - top port ``clk_test``
     - 2,000 ps
     - 0, 1,000
     - 30, 8 ps
     - all
   * - ``clk_slot0`` to ``clk_slot4``
     - output pin of slot cell k in ``u_shift_clocks``
     - 10,000 ps
     - 2k ns rising, 4 ns high
     - 30, 8 ps
     - all
   * - ``clk_slot``
     - slice port ``clk``
     - 10,000 ps
     - 0, 4,000
     - 30, 8 ps
     - shift, capture

``clk_fabric`` is asynchronous to ``clk_cache``. The test clock runs only in
the test modes, but it and its slots are defined in func as well. There they
clock nothing but the slot ring and the scan enable capture flop, which
would otherwise be registers without a clock, and the muxes keep them from
every other register. The slot clocks are
generated from ``clk_test`` with edges 1 + 2k, 5 + 2k and 11 + 2k, which is
ring flop k high for two test clock cycles in five. They are defined on the
output pins of the slot cells, after the ring flops, and never on a clock mux.
The muxes at the hub and at each slice are resolved by case analysis on
``test_mode`` instead, so exactly one clock reaches each register in every
mode. Note that the slot cells are ICGs with the enable tied high, and
OpenSTA passes no edge through such a cell. The ring's own delay therefore
does not appear in the slot clocks' source latency in our reports. Every
slot crosses the same ring and cell, so this changes no slot-to-slot
relation.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - capture
     - Reason
   * - ``test_mode``
     - 0
     - 1
     - 1
     - selects the slot clocks at the muxes and the reset bypass
   * - ``scan_en`` (slice port)
     - 0
     - free
     - free
     - the chains are idle in func and scan_en is timed in capture
   * - SE of every scan flop, ``scan_en`` of every slice (top)
     - 0 by propagation
     - 1
     - free
     - held at the flops, see below

In shift the scan enable is held at the scan flops' SE pins (and, at the
top, at the slices' ``scan_en`` pins), never at the port or the capture flop.
An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so a constant
on the enable net would leave every register behind a clock gate untimed. The
ICGs therefore see a live scan enable in shift, which only adds checks.

The implementation flow sets ``FLOW_TEST_PINS_FREE=1`` and reads the
functional constraints with no case analysis on the test pins. Timing-driven
placement and repair then see the scan paths too. The chain hops between the
AHB side and the hub cross between ``clk_fabric`` and ``clk_cache`` in func,
where hold between the clocks is not timed, so at the top a stage after the
tree repairs hold with the capture constraints, one session at each corner
(``flow/slc_top/test_hold.tcl``). Capture leaves the scan enable free, so its
checks include every shift hop.

Drivers, loads and derates
--------------------------

- Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
  Views written for the top set ``SDC_NO_DRIVER=1``, because
  ``write_timing_model`` would count the clock port's driver into every arc.
- Cells and nets are derated by 5% early and late.
- The SRAMs and register files have a typical Liberty only, so their cell
  delays are derated by 10% early and late. Figures that rest on them are
  estimates.

Top port budgets
----------------

The budgets are the specification's and count from the mean clock arrival at
the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Every
``-min`` is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, func
     - Test modes
   * - ``req*``, ``rsp*``
     - ``clk_cache``
     - 420 ps
     - 4,000 ps on ``clk_slot0``
   * - ``m_axi_*``
     - ``clk_cache``
     - 470 ps
     - 4,000 ps on ``clk_slot0``
   * - ``ahb_*``
     - ``clk_fabric``
     - 1,250 ps
     - 4,000 ps on ``clk_slot0``
   * - ``scan_in[*]``
     - ``clk_slot0``
     - false path
     - 4,000 ps
   * - ``scan_en``
     - ``clk_slot4``
     - 4,000 ps
     - 4,000 ps
   * - ``scan_out[*]``
     - ``clk_slot4``
     - false path
     - 4,000 ps

Scan data enters on slot 0 and leaves from slot 4. The scan enable is taken
by a flop on slot 4 in every mode, so its budget counts from that slot.
The specification gives the test ports' budget for the test modes only, so
``signoff/slc_top.toml`` states it for ``scan_en`` in func, and the test
clocks' periods and uncertainties in func, beside the locked limits. In the test modes
the tester drives and samples every other pin as well, and those pins are held
to the scan budget on slot 0.

Slice port budgets
------------------

The slice's budgets are our own. Every slice input comes from a crossing
register of the top that sits in the channel west of that slice, and every
output goes to a return crossing register in the same channel. The channel is
10 um wide and the slice pins span its 114 um west edge, so a register sits
within a few um of its pin. We budget the top's side of each path from the
slow-corner figures of the kit (LVT, SS, 5% derate):

.. list-table::
   :header-rows: 1

   * - Item
     - Input path
     - Output path
   * - crossing register, clock to output
     - 53 ps
     -
   * - crossing register, setup
     -
     - 34 ps
   * - buffer and up to 20 um of M4 to or from the pin
     - 40 ps
     - 40 ps
   * - skew between the top's register and the slice's mean arrival
     - 50 ps
     - 50 ps
   * - total
     - 143 ps
     - 124 ps
   * - budget
     - 200 ps
     - 200 ps

The skew item is half of the 100 ps allowed across the hierarchy. Rounding
both sides up to 200 ps leaves the top room for a second buffer on the longer
runs along the edge, and still leaves the slice 708 ps (938 - 200 - 30) for a
register to reach its pin, which is far more than any west-end path needs.
In shift and capture every slice port has 4,000 ps, the top's scan budget,
against the slice's own ``clk_slot``.

Exceptions
----------

Every exception has its reason in a comment right above it. There is no
blanket false path and no clock group.

- Between ``clk_fabric`` and ``clk_cache`` (func): ``set_max_delay
  -ignore_clock_latency 938`` in both directions, and ``set_false_path
  -hold``. The table handshake is the only functional path between the
  clocks. Its request, acknowledge and reset views enter two-flop
  synchronizers, and its payload is held stable from staging until the far
  side has captured it, so only the spread of the bits matters, which one
  cache period bounds. Hold has no meaning between asynchronous clocks. The
  chain hops between the two sides also cross, but carry data only in the
  test modes, whose constraints time their hold.
- ``rst_cache_n`` and ``rst_fabric_n``: ``set_max_delay -ignore_clock_latency``
  of 938 ps in func and 4,000 ps in the test modes, and ``set_false_path
  -hold``. Both resets are asynchronous. In func they reach only their
  synchronizers, and in the test modes the tester holds them through a
  pattern. In the test modes they also reach the handshake outputs, which
  are gated with the resets, through the synchronizers' bypass: a false path
  from the resets to every output, since a reset held through the pattern
  never changes a strobed output.
- ``scan_in[*]`` and ``scan_out[*]`` in func at the top, and ``scan_out[*]``
  in func at the slice: false paths. The chains carry nothing while the scan
  enable is low. At the top they are set only once scan flops exist, since
  before scan insertion these ports reach nothing.
