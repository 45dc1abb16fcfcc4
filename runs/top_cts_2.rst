Top clock tree 2: a trunk for the hub clock and a tree for the scan enable
==========================================================================

Both runs of this record started from the repaired top of top placement 10
(``8_detail_place.odb``, -61.7 ps with ideal clocks) on the routed slice
views, with ``make cts-top FLOW_THREADS=6
TOP_VIEW_DIR=build/slc_slice/routed_views``. The stage is
``flow/slc_top/cts.tcl`` with its procedures in
``flow/slc_top/clock_trunk.tcl``.

Slice insertion delay
---------------------

The routed views carry the slice's tree, so the stage takes the mean of the
max clock tree path arcs as the slice's insertion delay::

  cts: slice view slow: clock tree path min 97.5/108.9 ps, max 199.6/222.5 ps (rise/fall), insertion 211.0 ps
  cts: slice view fast: clock tree path min 57.5/58.3 ps, max 117.8/120.0 ps (rise/fall), insertion 118.9 ps

The clock pin is now 2.3 fF at SS, against 828 fF in the placed views, so a
slice pin needs no tree of its own.

Scan enable tree
----------------

The scan enable has 18,043 pins after the clock gates are split (16,679
before). The stage builds a tree of its own before the clock tree: BUFx4
leaves for groups of at most 24 pins and BUFx12 nodes for groups of at most
12, by halving the longer side of each group's box, and a BUFx16f root
beside the AND gate that drives the net. Repair then runs with ``test_mode``
free, so that the net is not constant, and the functional constraints are
read again::

  cts: scan_enable: 18043 pins, 1170 tree buffers on 4 levels and a root buffer
  [INFO RSZ-0034] Found 121 slew violations.
  [INFO RSZ-0038] Inserted 304 buffers in 121 nets.

In capture mode the path from the ``scan_en`` capture flop on
``clk_slot4`` is timed to every slot. On the balanced databases of runs 1
and 2, which gave the same figures, with placement parasitics
(``flow/slc_top/scan_enable_timing.tcl``, report in
``reports/scan_enable_capture.txt``)::

  scan enable slow max: slack 1205.736816 ps at g_lane[3].u_channel/credit_forward$_SDFF_PN0_/SE
  scan enable slow min: slack 7236.601562 ps at u_port0/rsp_data[32]$_DFF_P_/SE
  scan enable fast max: slack 1336.524658 ps at g_lane[3].u_channel/credit_forward$_SDFF_PN0_/SE
  scan enable fast min: slack 7475.701172 ps at u_port0/rsp_data[32]$_DFF_P_/SE

The slot 0 registers have 2 ns and keep 1.2 ns of it. The slices' pins on
slots 1 to 3 keep 3.7, 5.0 and 7.0 ns.

Hub clock trunk
---------------

Every load of the hub mux goes to one of four taps by its position: the hub
with channel 0 (3,094 sinks after the clock gates are split), and channels
1, 2 and 3 (103, 132 and 19). A BUFx16f root stands beside the mux, and a
spine of BUFx16f buffers at most 150 um apart runs along the middle of the
south band to channel 3, with a station in each of channels 1 to 3. Each
channel's tap hangs on its station. The hub's tap is fed from the spine
buffer nearest a fold point and runs back west to the hub::

  cts: hub trunk of 11 spine buffers to channel 3, 3 back to the hub from x = 464.8 um

The fold point comes from trials of the stage on the placement of top
placement 9 (with the placed views, outside the flow). With the fold at the
middle between the hub tap and channel 3, the hub's register median came
170 ps after channel 3's and 530 ps after channel 1's, because the builder's
tree below the hub tap is six to seven levels deep and those below the
channel taps two or three. The stage moves the fold west by an allowance of
250 ps at the spine's 0.48 ps/um, 260 um. That allowance came from a first
trial whose area report counted only 90 registers (the timer's names have no
escapes before brackets, the database's do), and the 170 ps of the
corrected trial would have given 177 um. The hub therefore came out 120 ps
early here, which its tap's delay stages made up. The builder then ran on
the four tap nets and the fabric mux only::

  [INFO CTS-0098] Clock net "clock_trunk_return_2_net"
  [INFO CTS-0099]  Sinks 3094
  [INFO CTS-0100]  Leaf buffers 686
  [INFO CTS-0102]  Path depth 6 - 7
  [INFO CTS-0098] Clock net "clock_tap_channel1_net"
  [INFO CTS-0099]  Sinks 103
  [INFO CTS-0102]  Path depth 2 - 2

Arrivals by area after the builder, at SS on placement parasitics::

  cts tree: channel 0  1033 registers, clock arrival 789.8 / 834.0 / 931.7 ps (min / median / max), spread 141.8 ps
  cts tree: channel 1   600 registers, clock arrival 485.5 / 588.5 / 605.1 ps (min / median / max), spread 119.6 ps
  cts tree: channel 2   697 registers, clock arrival 663.5 / 828.8 / 894.6 ps (min / median / max), spread 231.1 ps
  cts tree: channel 3   202 registers, clock arrival 858.6 / 962.5 / 964.1 ps (min / median / max), spread 105.5 ps
  cts tree: hub       13788 registers, clock arrival 781.5 / 842.0 / 901.1 ps (min / median / max), spread 119.6 ps

An area holds the registers nearest its channel, with the bands beside it,
and the lockup latches on the slice clocks count in the channel where they
stand. The taps were then delayed by BUFx12 stages to the latest group::

  cts: tap hub register median 959.0 ps after 5 delay stages, target 962.6 ps
  cts: tap channel1 register median 963.8 ps after 16 delay stages, target 962.6 ps
  cts: tap channel2 register median 969.6 ps after 6 delay stages, target 962.6 ps
  cts: tap channel3 register median 962.6 ps after 0 delay stages, target 962.6 ps

Slice clock chains
------------------

Each slice clock runs from its mux along the middle of the north band to its
channel, where a BUFx12 drops to the pin, and on to the next channel for the
eight lockup latches behind the slice's chain. The latest slice pin
(``u_slice3``, 894 ps) needed the hub's median at 1,105 ps, so the hub mux
got six stages first, and the other slices were then delayed to the median
less 211 ps.

In run 2 each batch took 80% of what the last batch's delay per stage
promised, with at least 15 ps a stage::

  cts: register median from 960.5 to 1097.8 ps, 6 delay stages, latest slice needs 1104.9 ps
  cts: u_slice0/clk from 337.4 to 892.3 ps, 27 delay stages, target 888.6 ps
  cts: u_slice1/clk from 516.7 to 935.3 ps, 21 delay stages, target 888.6 ps
  cts: u_slice2/clk from 712.1 to 912.6 ps, 12 delay stages, target 888.6 ps
  cts: u_slice3/clk from 893.9 to 893.9 ps, 0 delay stages, target 888.6 ps

The first batch averages 15 to 19 ps a stage, because its first stage also
unloads the mux, and the later stages add 23.5 ps each. A second batch sized
from the first one still overshoots by up to two stages (``u_slice1``). Each
register file pin climbed one level and lies within 17 ps of its target of
911 ps.

Balanced tree
-------------

After balancing and legalization, with the constraints read again, at SS
on placement parasitics::

  cts balanced: channel 0  1033 registers, clock arrival 1051.2 / 1095.0 / 1189.0 ps (min / median / max), spread 137.8 ps
  cts balanced: channel 1   600 registers, clock arrival 1055.0 / 1115.1 / 1131.7 ps (min / median / max), spread 76.7 ps
  cts balanced: channel 2   697 registers, clock arrival 1070.5 / 1110.9 / 1176.7 ps (min / median / max), spread 106.2 ps
  cts balanced: channel 3   202 registers, clock arrival 1060.7 / 1101.6 / 1103.2 ps (min / median / max), spread 42.6 ps
  cts balanced: hub       13788 registers, clock arrival 1038.9 / 1098.9 / 1130.0 ps (min / median / max), spread 91.1 ps
  cts balanced: all       16320 registers, clock arrival 1038.9 / 1099.9 / 1189.0 ps (min / median / max), spread 150.2 ps
  cts balanced: u_slice0/clk at 906.9 ps, target 888.9 ps, +18.0 ps
  cts balanced: u_slice1/clk at 943.7 ps, target 888.9 ps, +54.8 ps
  cts balanced: u_slice2/clk at 918.3 ps, target 888.9 ps, +29.4 ps
  cts balanced: u_slice3/clk at 893.9 ps, target 888.9 ps, +5.0 ps
  tree slow: setup -318.3 ps, tns -353275.7 ps, hold -121.6 ps
  tree fast: setup 87.3 ps, tns 0.0 ps, hold -131.5 ps
  tree: cells 72598, SLVT 20.9%, cell area 13848 um2, hold buffers 0.0% of it

The medians of the four areas lie within 20 ps of each other. The spread of
150 ps over all registers comes from the builder's tree below the hub tap
(91 ps in the hub, 138 ps in channel 0, whose latest register is the
writeback chain's hub stage at 1,189 ps), so the 100 ps skew target is not
met yet. The ``report_clock_skew`` figures in ``reports/cts_clocks.txt``
(449.7 ps setup, -393.5 ps hold) pair a lockup latch's falling edge or a
slice pin without its internal delay against a register, so they overstate
the skew between registers.

The worst setup paths before repair are clock gate enables in the hub
(``u_wbuf/u_stage_gate``, the response queues' entry gates), at up to
-318.3 ps. The split gates are clocked about one gate delay before their
registers, and the enable logic behind them was closed with ideal clocks.
The worst hold paths are the writeback chain's hub stage from ``u_slice0``
(-131.5 ps at FF) and the request queues behind the port inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - 1
     - stopped after balancing with ``invalid command name
       "report_cheformat"``. ``cts.tcl`` had been edited (the batch sizing
       above) while the session was still reading it, and the interpreter
       read a spliced line. Its slice pins had come out 67 to 79 ps late,
       from a batch sized on the first batch's average alone
   * - 2
     - the whole stage again with the batch sizing above. Setup repair
       found 6,243 violating endpoints and had not printed a second line
       after 10 minutes. The stage would have reached its 90 minute limit
       during repair, so it was stopped by its process id at 59 minutes,
       and ``9_cts.odb`` was not written
   * - 2, repair
     - the repair part of the stage, outside make, on run 2's
       ``9_cts.balanced.odb``, with ``repair_timing -setup -repair_tns 0``
       (the worst endpoint only). It took the worst slack from -318.3 ps to
       -146.3 ps in 372 moves and then stayed on
       ``u_slice2/scan_in[1]`` for 8 minutes. It was stopped by its process
       id before writing, so no repaired database exists

The endpoint that repair stopped on is a slice's ``scan_in`` pin behind a
lockup latch. The functional constraints give ten cycles to the scan flops'
``SI`` pins and the lockup latches' ``D`` pins, but not to the slices'
``scan_in`` pins, so a shift path is timed at the cache period in func.

The global route (``runs/top_grt_3.rst``) therefore ran on run 2's
balanced database, before any timing repair.

To size the hold repair, ``repair_timing -hold -hold_margin 15
-max_buffer_percent 12`` ran once more on that database, alone, without
setup repair and without legalization, in a scratch session that wrote
nothing::

  [INFO RSZ-0046] Found 14207 endpoints with hold violations.
      final |       0 |    9783 |            0 |    +0.4% | -120.001 | -28066.938 | u_wb_chain/hub_beat[107]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 9783 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  hold_only slow: setup -318.3 ps, tns -363132.2 ps, hold -72.6 ps
  hold_only fast: setup 87.8 ps, tns 0.0 ps, hold -120.0 ps

The repair reached its cap of 12% of the instances with 9,783 buffers
(cell area from 13,848 to 14,561 um2, so about 5% of it) and left FF hold at
-120.0 ps, still on the writeback chain's hub stage from ``u_slice0``. The
summary line counts cells named ``hold*`` and gave 3,350 here, fewer than the
tool's own count, so the hold buffer share in the stage's summary
understates it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top clock tree 1, run 6 (placed views)
     - Top clock tree 2, run 2 (routed views)
   * - hub tree below the mux
     - builder's tree, 17 to 18 buffers deep
     - root, 11 spine and 3 return buffers, tap, builder's tree 6 to 7 deep
   * - hub register median before any delay
     - 1,189 ps
     - 842 ps (hub), 963 ps (channel 3)
   * - far registers against the median
     - about 480 ps after
     - channel medians within 20 ps after balancing
   * - register median to latest register after balancing
     - 484 ps (1,685 to 2,169 ps)
     - 89 ps (1,100 to 1,189 ps)
   * - slice pins against their targets
     - within 12 ps (insertion taken as 0)
     - +5 to +55 ps (insertion 211 ps)
   * - setup and hold before repair, SS
     - not reached
     - -318.3 ps, -121.6 ps (FF hold -131.5 ps)
   * - scan enable
     - unbuffered, 17,858 pins
     - 1,170 tree buffers and 304 repair buffers, timed in capture

What failed or went unchecked:

- No timing repair completed in the stage, so there are no repaired setup
  or hold figures. The hold buffer figure above comes from a scratch
  repair without setup repair or legalization.
- The fold allowance of 250 ps came from a trial whose area report was
  wrong (above), and the hub came out 120 ps early before its stages.
- The stage needs more than 90 minutes. Its limit in
  ``mk/top_backend.mk`` is now 150 minutes, which no run has used. The
  balancing steps measure every register's arrival after each batch, which
  took most of the 42 minutes before repair.
- Skew within each slot in shift was not measured. The capture check of
  the scan enable ran on placement parasitics of the balanced databases of
  runs 1 and 2 only.
- The trial runs of the stage on top placement 9's placement used the
  placed views and a copy of ``cts.tcl`` cut before repair, outside the
  flow.
