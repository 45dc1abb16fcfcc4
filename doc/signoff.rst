Sign-off
========

The array is signed off level by level with the installed ``signoff`` command, and then as
a whole by five checks of our own that cover what the command does not measure. Both parts
run from ``make signoff`` on the final databases, and the design is signed off when both
levels give ``SIGNOFF PASS`` and every own check passes.

The sign-off command
--------------------

``signoff`` is the project's sign-off. Its configurations are ``signoff/slc_slice.toml``
and ``signoff/slc_top.toml``, each including the locked limits of its level, and it judges
function, logic, timing in every mode at the slow and fast corners, layout and the decks.
Its checks are not repeated here. The slice runs first, because the top's ``levels`` check
needs a passing run of the slice on the same GDS.

Only the verdict ``SIGNOFF PASS`` counts as a pass. ``SIGNOFF OPEN`` and ``SIGNOFF
PARTIAL`` also end with exit status 0, so ``make signoff`` reads the verdict in each
run's ``report.json``. What is still open stands in ``signoff/pending`` with its figure.

Steps of ``make signoff``
-------------------------

The steps run in this order, and a failing step does not stop the ones after it. Each
writes its log, and where it has one its report, under ``build/signoff/own/``. The target
prints a table of every step with PASS or FAIL and fails at the end if any step failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Report
     - Passes when
   * - ``signoff_slc_slice``
     - ``signoff run signoff/slc_slice.toml``
     - ``build/signoff/slc_slice/report.json``
     - the verdict is ``SIGNOFF PASS``
   * - ``signoff_slc_top``
     - ``signoff run signoff/slc_top.toml``
     - ``build/signoff/slc_top/report.json``
     - the verdict is ``SIGNOFF PASS``
   * - ``flat_timing``
     - ``flat-timing`` (``mk/signoff.mk``)
     - ``flat_timing.txt``
     - every line passes and nothing is missing
   * - ``scan_flush``
     - ``scan-flush`` (``mk/own_layout.mk``)
     - ``flush/array/``
     - every chain of the array flushes
   * - ``four_state``
     - ``signoff-own`` (``mk/own.mk``)
     - ``xprop/``
     - no control output is unknown after reset
   * - ``ir_slots``
     - ``ir-slots`` (``mk/own_layout.mk``)
     - ``ir/slc_slice/``, ``ir/slc_top/``
     - both levels keep their share of the drop in every case
   * - ``layout_metrics``
     - ``metrics-slice`` (``Makefile``)
     - ``metrics_slc_slice.txt``
     - ``METRICS PASS``

The levels' final databases are ``build/slc_slice/final.odb`` and
``build/slc_top/final.odb`` (make variables ``FINAL_SLICE_ODB`` and ``FINAL_TOP_ODB``).
The own checks pass them to their targets on the command line, so the placed databases
that those targets read by default are never judged here. The metrics target reads the
final slice database itself and writes to ``build/metrics/``, from where its report is
copied.

Before the steps, the target builds what ``SIGNOFF_BUILD`` names (``final-slice`` and
``routed-views-slice``). ``make -n signoff`` prints the build and every step without
running anything or writing a result.

Flat timing
-----------

Sign-off times the top with the slice as its timing view, so it leaves out the paths
inside the slices and cannot see how the slices' clocks line up with the top's. The flat
check times the whole array in one netlist: the top's final netlist with the slice's final
netlist linked under each of ``u_slice0`` to ``u_slice3``. The top netlist instantiates
``slc_slice`` as a block, so the slice netlist supplies its contents. The check runs in
``sta`` (``scripts/flat_timing.tcl``) and reads:

- the kit's NLDM Liberty of every cell group for the L, R and SL flavors at the corner,
  and the typical views of the three SRAMs and of the register file,
- both netlists, linked as ``slc_top``,
- the top's SPEF, and the slice's SPEF once for each instance with ``read_spef -path``,
- the top's constraints ``constraints/slc_top.sdc`` with ``SIGNOFF_MODE`` set to the mode
  and the clocks propagated.

Each mode (func, shift, capture) and corner (slow, fast) is timed in a session of its own,
since several corners in one session mix the latencies of the slot clocks, which are
generated clocks. The script starts the sessions itself, ``FLAT_JOBS`` at a time, and
joins their results into one report.

Inputs
~~~~~~

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``
     - ``build/slc_top/final.v``
   * - ``FLAT_TOP_SPEF``
     - ``build/slc_top/final.spef``
   * - ``FLAT_SLICE_NETLIST``
     - ``build/slc_slice/routed_views/slc_slice.v``
   * - ``FLAT_SLICE_SPEF``
     - ``build/slc_slice/routed_views/slc_slice.spef``
   * - ``FLAT_SDC``
     - ``constraints/slc_top.sdc``
   * - ``FLAT_REPORT``
     - ``build/signoff/own/flat_timing.txt``
   * - ``FLAT_MODES``, ``FLAT_CORNERS``
     - ``func shift capture``, ``slow fast``
   * - ``FLAT_JOBS``
     - 2 in the make targets, 1 in the script (a session took 2.6 GB without parasitics
       and 4.9 GB with them on the placed data)

ASAP7 has one set of extraction rules, so each level has one SPEF and both corners read
it.

Constraints in the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's constraints reach every register of the array once the slices are netlists:
``get_cells -hierarchical`` finds the slices' scan flops, and case analysis on the top's
pins passes through the slices' ports. Two things differ from the top alone, and the
script handles both after reading the constraints:

- The SRAMs have a typical view only. The slice's own constraints derate them by 10%,
  and since those constraints are not read here, the script sets the same derate on
  every ``fakeram`` cell.
- In shift the top holds the slices' ``scan_en`` pins at 1. In the flat netlist that
  value reaches the slices' clock gates, and an ICG whose SE is held at 1 passes no clock
  edge in OpenSTA, which would leave every gated slice register untimed. The script
  removes the case analysis from those four pins. The SE pins of the scan flops of both
  levels stay held, as in the slice's own constraints.

Checks
~~~~~~

Every session reports setup and hold over the whole array: worst slack, total negative
slack and failing endpoints. Setup includes recovery and clock gating checks, and hold
includes removal.

In shift, each slot boundary is reported on its own. Boundary k (``slot0-slot1`` to
``slot3-slot4``) covers every path launched on ``clk_slot<k>`` and captured on
``clk_slot<k+1>``, and every path into the lockup latches of crossing k
(``scan_lockup_<chain>_<k>``), which sit on ``clk_slot<k>``. A missing latch is an error.
A path into a latch is an ordinary hold check on one clock. A latch opens when its slot
falls, 2 ns after the next slot has taken the old bit, so the paths from the latches to
the next slot have about 2 ns of hold margin less the skew between the two slots.

Clock skew is the spread of the clock's arrival over every flop, latch and SRAM clock pin
of the array, with each pin taken at the mean of its early and late rising arrival so
that the derates do not count as skew. It is reported for ``clk_cache`` in func and for
each slot clock in shift, against the specification's 100 ps. Clock gates are not sinks.

Before timing is trusted, the session reads ``check_setup`` for unconstrained endpoints,
registers with several clocks or none, combinational loops and generated clocks. Two of
its findings are checked again pin by pin, because ``check_setup`` reports more than the
constraints leave open:

- it counts a clock that case analysis stops at a clock mux, so a register is taken as
  multiply clocked only where more than one clock arrives at it;
- it counts an endpoint that only a ``set_max_delay`` bounds, such as a reset pin in the
  test modes, or that is false on every path, such as ``scan_out`` in func, so an
  endpoint is taken as unconstrained only where a path reaches it with neither a check
  nor an exception.

With parasitics, every driver whose net has a load must be annotated, and no net may be
partly annotated.

Report
~~~~~~

``flat_timing.txt`` has one line for each mode, corner and check, then a summary line.

.. list-table::
   :header-rows: 1

   * - Column
     - Setup and hold
     - Skew
   * - ``check``
     - ``setup`` or ``hold``
     - ``skew``
   * - ``scope``
     - ``all``, or a slot boundary in shift
     - the clock
   * - ``worst_ps``
     - worst slack
     - skew
   * - ``total_ps``
     - total negative slack
     - the limit
   * - ``failing``
     - failing endpoints
     - 1 where the skew is over the limit
   * - ``count``
     - endpoints timed
     - clock pins
   * - ``result``
     - ``FAIL`` for a negative worst slack
     - ``FAIL`` over the limit
   * - ``parasitics``
     - ``spef``, or ``none`` without parasitics
     - the same

A line ``FLAT ERROR`` names what could not be judged. The summary line is ``FLAT SUMMARY``
followed by ``PASS``, ``FAIL`` or ``ERROR``, with the numbers of checks, failures and
errors. Each session's log is in ``build/signoff/own/flat_timing/``, with the worst
path of each group and the earliest and latest pin of each clock whose skew is reported.

.. list-table::
   :header-rows: 1

   * - Exit status
     - Meaning
   * - 0
     - every check passes
   * - 1
     - a setup, hold or skew check fails
   * - 2
     - the check could not be judged: a missing netlist, SPEF, library or constraint file,
       a missing cell view, a session that crashed or ended early, a missing line,
       an unparsed or unconstrained result

Without parasitics
~~~~~~~~~~~~~~~~~~

``FLAT_NO_SPEF=1`` times the netlists without parasitics. It serves development on
placed databases, before any level is routed, and every line of such a report, the
summary too, ends in ``parasitics none``. The ``flat-timing`` target sets
``FLAT_NO_SPEF=0``, so a value left in the environment never reaches a sign-off run.

Self-test
~~~~~~~~~

``make flat-timing-selftest`` runs on the placed top and the slice with its clock tree
(``FLAT_PLACED_TOP_ODB``, ``FLAT_PLACED_SLICE_ODB``), whose netlists it writes with
``write_verilog``. Three runs must behave as follows:

- With ``FLAT_SLICE_SPEF`` naming a file that does not exist, the check stops with exit
  status 2 and names the file, before any session starts.
- With the repository's constraints, in shift at the fast corner without parasitics, the
  report is complete (exit status 0 or 1) and boundary ``slot1-slot2`` passes hold.
- With a copy of the constraints that adds 3 ns of hold uncertainty from ``clk_slot1`` to
  ``clk_slot2``, more than the 2 ns of margin behind a lockup latch, the check exits with
  status 1, boundary ``slot1-slot2`` fails hold at exactly 8 endpoints (the slot 2 flop
  behind each chain's latch) and no other boundary fails hold.

The last two run side by side, and the whole test takes about 2 minutes.

Scan flush
----------

``make scan-flush`` simulates the stitched array in Icarus
(``tests/scan/run_array_flush.py``), from the top's and the slice's databases and their
chain reports. A pseudo-random stream goes into each of the 8 chains at ``scan_in`` and
must come out at ``scan_out`` after the chain's length, inverted where the
chain's parity is odd, so every flop, every slot crossing and every lockup latch of the
array is passed. Every slot clock must rise once in each shift cycle, 2 ns after the one
before. The self-test (``scan-flush-selftest``) breaks the good run's netlists in two
places: in the slice the flop at position 300 of chain 3 takes its SI past the flop before
it, and at the top the lockup latch of chain 5 at its third crossing becomes a buffer.
Exactly chains 3 and 5 must fail.

Four-state check
----------------

``make signoff-own`` simulates ``slc_top`` from its pins in Icarus with four-state values
(``tests/xprop/run_xprop.py``), through each reset alone, both together and traffic
between them, and fails when a control output is unknown after its domain's reset. It runs
on the RTL and is described in the verification document, section Four-state check after
reset. The self-test (``signoff-own-selftest``) drops the reset of ``req_ready`` in a copy
of ``slc_port``, and the check must report ``req0_ready`` unknown on that copy only.

IR drop per slot
----------------

``make ir-slots`` (``scripts/ir_slots.tcl``) computes the static drop on each rail of the
slice and then of the top, at 1.25 times the larger of the functional peak and each shift
slot, and holds each level to its share of the specification's limit at one times the load
(0.8% for the slice, 1.6% for the top and 2.4% for the two together). The top is fed at
its bumps and takes the slice's power and drop for each case from the slice's report, so
that the two levels' drops add. The self-test (``ir-slots-selftest``) raises the shift
toggle rate tenfold on the slice, which must fail the shift case with at least five times
the normal drop, and a missing database must stop the script.

Layout metrics
--------------

``make metrics-slice`` (``scripts/layout_metrics.tcl``) reads the final slice and reports
the SLVT share of cells, the hold buffers' share of cell area, utilization and the skew of
``clk_cache``, each against the specification. The report ends with ``METRICS PASS`` or
``METRICS FAIL``. The self-test (``metrics-selftest``) runs on the placed slice, whose
ideal clocks must fail the skew check. The top's hold buffers and SLVT share are not
measured by any step yet.

What was run
------------

No level is routed, so no final netlist, SPEF or database exists, and ``make signoff``
has not been run. ``make -n signoff`` prints the slice build and the seven steps. The
step machinery was run once with ``SIGNOFF=true`` and an empty ``SIGNOFF_BUILD``: both
sign-off steps failed on their missing reports, the four-state check passed, the other
own checks failed on their missing final databases, the table listed all seven and the
target failed, as it must.

The flat check was developed on the top after detailed placement and the slice after its
clock tree stage. The top has no clock tree there, so its clocks reach thousands of pins
through single nets and the figures say little about the design. They show that every
input is read and every line is reported.

- ``make flat-timing-selftest`` passed in 2 minutes: the missing slice SPEF stopped the
  check with exit status 2, the good input reported as usual with exit status 1, and the
  slot skew failed ``slot1-slot2`` hold alone at 8 endpoints (worst -1,057.3 ps against
  +138.6 ps on the good input, fast corner).
- All six sessions without parasitics took 5 minutes on two threads, with no error and
  every check present. Boundary hold at the fast corner was +74.0 ps for
  ``slot0-slot1`` and +138.6 ps for the other three. There the worst path is the one into
  a latch, since the paths out of the latches had about 1.9 ns (the self-test's 3 ns
  left them at -1,057.3 ps).
- Once, to exercise ``read_spef -path`` and the annotation check, the six sessions ran on
  SPEF files that ``estimate_parasitics -placement -spef_file`` wrote from the same two
  databases. They took 15 minutes and 4.9 GB a session. All 50 unannotated drivers were
  unloaded, and none was partly annotated. Shift hold failed at the boundaries behind the
  slices and grew toward the east end, because the untreed slot clocks arrive later at
  each slice:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - ``slot0-slot1``
     - +1,617.4
     - +2,332.3
   * - ``slot1-slot2``
     - -82.0
     - -82.7
   * - ``slot2-slot3``
     - -561.5
     - -342.8
   * - ``slot3-slot4``
     - -1,248.3
     - -723.2

In both runs ``check_setup`` found every register multiply clocked in func and 11 to 16
unconstrained endpoints, and none of them stood after the pin check. With estimated
parasitics the slot clocks' latency at the fast corner, past each slot's own edge, was
about 1.0, 2.4, 4.3 and 4.7 ns at slices 0 to 3. The skew of ``clk_slot4`` (5.5 ns slow,
4.7 ns fast) comes from the ``scan_en`` capture flop in the hub, the earliest pin of that
slot at 8.0 ns, which shares slot 4 with slice 3 and so counts in that slot's skew.

Not run: the check on routed data with extracted SPEF, which does not exist yet, and the
check in ``openroad`` (only ``sta`` was used).
