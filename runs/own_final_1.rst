Own checks 1: the own checks of make signoff on the final data of both levels
============================================================================

The issue of a first full pass asks that the project's own checks run on
the final data of both levels. This is their first run on a routed top:
top route 1's database after the corrected final stage
(``runs/top_signoff_1.rst``), with run 28's routed slice
(``runs/slice_route_10.rst``). Each check ran by its own make target, with
the data named on the command line, in the build folder of top placement 21
(``build/signoff/own``); ``make signoff`` itself, which runs the sign-off
command on both levels first, was not run as a whole.

Inputs
------

- Top: ``build/slc_top/final.odb``, ``final.v`` and ``final.spef`` of top
  route 1 after the final stage of commit ``1fa69b2`` (placement 21, tree 9,
  rounds 0 and 1 of the router, 16,596 markers left).
- Slice: run 28's ``final.odb``, its routed views' ``slc_slice.v`` and
  ``slc_slice.spef`` and its ``scan_chains.txt``.

Results
-------

Flat timing of the whole array (``make flat-timing FLAT_SLICE_NETLIST=...
FLAT_SLICE_SPEF=...``, two sessions at a time, 40 checks, 24 fail, no
error; the report's own lines):

::

  FLAT func    slow   setup all             -579.6    -756265.4    4995     93389 FAIL   parasitics spef
  FLAT func    slow   hold  all             -239.9     -34994.6     509     93389 FAIL   parasitics spef
  FLAT func    slow   skew  clk_cache        490.4        100.0       1     40439 FAIL   parasitics spef
  FLAT func    fast   setup all             -190.6      -3700.2     103     93389 FAIL   parasitics spef
  FLAT func    fast   hold  all             -257.2     -83506.8    1467     93389 FAIL   parasitics spef
  FLAT func    fast   skew  clk_cache        382.8        100.0       1     40439 FAIL   parasitics spef
  FLAT shift   slow   hold  all             -986.3    -173166.2     220     95256 FAIL   parasitics spef
  FLAT shift   slow   setup slot0-slot1     1190.0          0.0       0       894 PASS   parasitics spef
  FLAT shift   slow   hold  slot0-slot1      675.3          0.0       0       894 PASS   parasitics spef
  FLAT shift   slow   hold  slot1-slot2      539.0          0.0       0        16 PASS   parasitics spef
  FLAT shift   slow   hold  slot2-slot3      662.3          0.0       0        16 PASS   parasitics spef
  FLAT shift   slow   hold  slot3-slot4      557.8          0.0       0        16 PASS   parasitics spef
  FLAT shift   slow   skew  clk_slot0       1033.5        100.0       1     16595 FAIL   parasitics spef
  FLAT shift   fast   hold  all             -718.4    -140602.8     964     95256 FAIL   parasitics spef
  FLAT shift   fast   hold  slot0-slot1      413.0          0.0       0       894 PASS   parasitics spef
  FLAT shift   fast   hold  slot1-slot2      321.6          0.0       0        16 PASS   parasitics spef
  FLAT shift   fast   hold  slot2-slot3      421.9          0.0       0        16 PASS   parasitics spef
  FLAT shift   fast   hold  slot3-slot4      337.4          0.0       0        16 PASS   parasitics spef
  FLAT capture slow   hold  all             -986.3    -247567.0    1947    137707 FAIL   parasitics spef
  FLAT capture fast   hold  all             -718.4    -365630.7    5608    137707 FAIL   parasitics spef
  FLAT SUMMARY FAIL checks 40 failed 24 errors 0 parasitics spef

(shortened to 20 of the 41 lines; the slot boundaries' setup lines pass
with 1.2 to 3.5 ns, and the skew of slots 1 to 4 is 183 to 1,433 ps.)

Every slot boundary meets hold in shift at both corners, by 321.6 ps at
the least (slot 1 to slot 2 at FF), behind the lockup latches. The shift
and capture hold misses lie inside slot 0, where the AHB side's tree
arrives about 1 ns before the hub's (``runs/top_signoff_1.rst``); the
func misses are those of the top's unfinished route.

Scan flush through every chain of the array (``make scan-flush
FLUSH_TOP_ODB=build/slc_top/final.odb FLUSH_SLICE_ODB=<run 28>
FLUSH_SLICE_CHAINS=<run 28>``, Icarus, about 40 minutes):

::

  flush: chain 0 length 5080 parity 0 ok, 65 bits out after 5080 shifts each
  flush: chain 6 length 5079 parity 1 ok, 66 bits out after 5079 shifts each
  flush: slot clocks ok, 2 ns apart with a 10 ns period over 5144 cycles
  flush: 8 passed, 0 failed

Four-state reset check (``make signoff-own``, on the RTL): ``XPROP PASS``.

Layout metrics (``make metrics-top`` on the top, and the same script on run
28's final slice):

::

  slc_top:   cells 97386, SLVT 18994 (19.5%, at most 35.0%)
             hold buffers 22984, 1687.0 um2 of 15678.1 um2 (10.76%, at most 8.0%)
             FAIL hold-buffer share over its limit
             utilization 76.8% (no target at this level)
             clock clk_cache: 16327 sinks, arrivals 820.4 to 1306.8 ps, skew 486.4 ps (at most 100.0)
  slc_slice: cells 39004, SLVT 8752 (22.4%, at most 35.0%)
             hold buffers 4410, 321.5 um2 of 5696.8 um2 (5.64%, at most 10.0%)
             utilization 54.5% (target 54.0 +- 3.0)
             clock clk_cache: 6029 sinks, arrivals 323.2 to 558.4 ps, skew 235.1 ps (at most 100.0)

The first run of ``metrics-top`` counted 3,737 hold buffers (1.81%) at the
top: the script matched ``hold*`` on the whole instance name, and the top
keeps its units, so its buffers read ``u_wb_chain/hold20870``. The final
netlist holds 22,984 instances named ``holdN``. The match now takes the last
part of the name. The slice's count moved from 1,299 to 4,410 with it: the
slice keeps its units too, and its earlier figure of 1.66% (run 28, README)
was that undercount. Both levels stay within SLVT; the top is over its hold
share, and both fail the skew target.

The same undercount is in the stages' summary line
(``report_backend_summary`` in ``flow/slc_slice/backend.tcl``, "hold
buffers 1.8% of it" in the top's final stage). That file is an input of
every stage of both levels, so it is left as it is until a change rebuilds
them; the metrics script is the figure of record.

IR drop per rail and slot (``make ir-slots IR_SLICE_DB=<run 28>
IR_TOP_DB=build/slc_top/final.odb``, 2 threads, 6 and 36 minutes):

::

  slc_slice func   VDD  34.7 mW   3.380 mV   0.671 %  (at most 1.000)  pass
  slc_slice shift  VDD  15.0 mW   2.583 mV   0.513 %  (at most 1.000)  pass
  slc_top   func   VDD 211.0 mW  50.037 mV   9.928 %  (at most 2.000)  FAIL  u_wbuf/u_data_low/u_macro (9.26, 65.52)
  slc_top   func   VSS 211.0 mW  58.000 mV  11.508 %  (at most 2.000)  FAIL  u_wbuf/u_data_high/u_macro (9.26, 29.52)
  slc_top   slot0  VDD  46.7 mW  16.500 mV   3.274 %  (at most 2.000)  FAIL
  slc_top   slot1  VDD  19.3 mW  20.430 mV   4.054 %  (at most 2.000)  FAIL  u_slice0
  func+slice       VDD            53.417 mV  10.599 %  (at most 3.000)  FAIL
  IR_SLOTS FAIL 24

(percentages at 1.25 times the load; the top's slots 2 to 4 lie at 3.0 to
4.2%.) The worst func drop is at the register files at the die's west end,
as in the sign-off command's own check (5.59% VDD, 6.79% VSS at the same
macros, ``runs/top_signoff_1.rst``). A reading of our own of the script's
voltage file for func VDD, by 50 um columns from the west edge, shows a
drop over the whole hub, not at the register files alone: median 24.1, 20.6,
18.1, 15.8 and 14.0 mV in the five columns from x = 0 to 250 um (the hub,
where the register files and most of the top's cells stand), and 3.4 to
8.1 mV in the columns over the slices (x = 250 to 600 um, worst 47.9 mV at
one node near x = 400 um). The M1 and M2 rails, M5 at 5.4 um and M6 at
10.8 um are the slice's grid, which meets its share with a source at every
M6 pin; at the top the current of the dense hub reaches its bumps through
M7 to M9.

A trial of our own, not kept, rebuilt the top's grid on the same final
database (its supply wires removed, ``pdngen -dont_add_pins`` with the
stage's grid definitions) and ran the IR script's func case on it:

::

  grid                                          func VDD   func VSS
  the stage's grid, rebuilt (control)            50.037     58.000 mV
  M5 in the core at 2.7 um instead of 5.4 um     48.900     55.800 mV
  M7 twice as wide, M8 at 12.5 um instead of 25  37.944     44.800 mV

The control gives the stage's figures to the microvolt. Twice the M5 moves
the worst node from the register files to ``u_slice1`` and gains 2%; twice
the M7 and M8 gains 24%. The limit at 1.25 times load is 2.0%, about 10 mV
at this load, so neither change is near it: the drop lies below M7 or in the
power that the script assigns (211 mW in func, where the sign-off command's
own workload gives 65.7 mW), and the grid is not changed.

What was not run: ``make signoff`` as one target, and any own check on a
top built from run 28's slice views (tree 10 and later).
