Top clock tree 1: mux clones, a heavy slice pin and a long hub tree
====================================================================

The first runs of the top's tree stage (``flow/slc_top/cts.tcl``, target
``cts-top``) started from the legalized top of top placement 8 after its
second repair pass (67,766 cells, -137.3 ps with ideal clocks), on the placed
slice views of that run. Every run used four threads, one at a time. None of
them reached the end of the stage, so there is no ``9_cts.odb`` yet and no
timing repair has been run on a tree.

Slice insertion delay
---------------------

The stage reads the slice's insertion delay from the min and max clock tree
path arcs on the ``clk`` pin of each corner's view::

  cts: slice view slow: clock tree path min 0.0/0.0 ps, max 1680.9/1277.5 ps (rise/fall), insertion 0.0 ps
  cts: slice view fast: clock tree path min 0.0/0.0 ps, max 802.8/712.1 ps (rise/fall), insertion 0.0 ps

The placed views have no tree. Their max arc is the slowest register on the
slice's unbuffered clock net, their min arc is zero, and their setup, hold
and clock-to-output arcs count from the pin (``srsp_valid`` leaves 117 ps
after ``clk`` at SS). The same views give the pin 828 fF of capacitance, the
whole clock net of the slice. The stage therefore takes a view with a zero
min arc as a slice without a tree and balances its pin like a register
(insertion 0). A view with a tree gives the mean of its max rise and fall
arcs, as the tree builder does, and no number is typed in. With
``-include_internal_latency`` the timer reports the same arcs::

     0.00 1680.87 internal clock latency

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - 1
     - first version
     - stopped after 2 minutes. The shared ``climb_tree`` had begun to move the
       climbing cell itself, and the stage climbed the slice's own ``clk``
       pin, so it would have moved the slice
   * - 2
     - a BUFx12 beside each slice pin instead
     - stopped in the slice step. The builder skipped the slice nets
       (``CTS-0041 ... has 1 sinks``), and the pins arrived at 746 ps
       (``u_slice0``) and 1,208 ps (``u_slice1``) against a register median
       of 438 ps. A BUFx12 into the view's 828 fF is about 400 ps by itself
   * - 3
     - BUFx12 root beside each mux, BUFx24 at each slice pin, the hub tree
       delayed at its root until the latest slice fits
     - stopped at the start of repair at -811.6 ps and hold -524.2 ps
   * - 4
     - delay stages of each slice at the root of its net, so that its lockup
       latches follow it, and the constraints read again after balancing
     - stopped at the same figures (-812.9 ps, hold -523.8 ps)
   * - 5
     - the roots held with ``set_dont_touch``
     - ``RSZ-3006`` in the builder's net repair, which wanted a buffer ahead
       of the root
   * - 6
     - no roots. The muxes and their select inverters held in place and
       untouched, the delay stages at the mux outputs
     - stopped at the start of the slice step, the hub overshot (below)

Mux and root clones
-------------------

The worst setup path of run 4 showed the cause of runs 3 and 4. During the
tree stage the hub's clock had been cloned and buffered out along the
strip, so a part of the hub tree sat behind a clone that the root delay did
not reach::

  19.2   957.2 ^ clk_cache (in)
  38.8   995.9 ^ u_hub_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
  29.5  1025.4 ^ wire16004/Y (BUFx12f_ASAP7_75t_SL)
  ...
 102.4  1339.9 ^ clone_1_u_hub_clock_mux_root/Y (BUFx12_ASAP7_75t_L)
  28.5  1368.4 ^ g_lane[3].u_channel/init_done$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -812.9   slack (VIOLATED)

Run 2's database showed the same thing one level up, with the muxes
themselves cloned (``clone_1_u_hub_clock_mux.u_mux`` at x = 968 um,
``clone_3_u_hub_clock_mux.u_mux`` at x = 609 um) and the original hub mux
moved from x = 12 to 154 um. The hold misses of -524 ps were the mirror
case: registers behind a clone launched 600 ps before the padded slice pins
captured. Holding the muxes in place and untouched ends the cloning, and
the delay stages now take over every load of the mux output, so nothing
behind a mux can escape them.

Hub tree without clones
-----------------------

With the mux fixed at the west end, the builder runs the hub tree from
there. Its path depth went from 6 to 7 buffers (with clones) to 17 to 18,
and the register median from 469 ps to 1,189 ps::

  [INFO CTS-0099]  Sinks 3162
  [INFO CTS-0100]  Leaf buffers 663
  [INFO CTS-0101]  Average sink wire length 1697.29 um
  cts: register median 1188.5 ps, latest slice needs 480.9 ps more
  cts: hub root delayed by 38 stages of 12.7 ps

The root delay of run 6 measured one stage (12.7 ps, since the first stage
also unloads the weak mux) and added the rest at that figure. The other 37
stages added about 24 ps each, so the median went to 2,083 ps instead of
1,670 ps, and the slice step could not add delay to a pin that was 825 ps
early by unloading its mux, so it stopped. The stage now adds stages in
batches sized from the delay per stage of the batch before, starting from a
guess of 30 ps that falls short rather than overshooting.

The register file clock pins climbed as planned in every run, for example
in run 6::

  cts: u_wbuf/u_data_high/u_macro/wclk from 1167.1 to 1101.8 ps, 1 levels up, target 1147.1 ps
  cts: u_wbuf/u_line_state/u_macro/wclk from 1395.8 to 1223.3 ps, 5 levels up, target 1147.1 ps

The line-state register file stands far enough down the hub tree that five
levels still leave it 76 ps late.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (clones)
     - Run 6
   * - hub tree path depth
     - 6 to 7
     - 17 to 18
   * - register median, before any delay
     - 469 ps
     - 1,189 ps
   * - latest slice pin, before any delay
     - 1,067 ps (``u_slice3``)
     - 1,669 ps
   * - hub root delay
     - 26 stages, 598 ps
     - 38 stages, 895 ps (overshot)
   * - worst setup and hold before repair, SS
     - -812.9 ps, -523.8 ps
     - not reached

Check of the batched delay stages
---------------------------------

The new delay step was run once on run 6's tree database, outside the stage,
with the hub delay and the slice step copied from ``cts.tcl`` (the register
file climb and the repair left out)::

  cts: register median from 1197.1 to 1679.0 ps, 21 delay stages, latest slice needs 1669.4 ps
  cts: u_slice0/clk from 1258.4 to 1696.3 ps, 20 delay stages, target 1685.0 ps
  cts: u_slice1/clk from 1451.9 to 1689.9 ps, 11 delay stages, target 1685.0 ps
  cts: u_slice2/clk from 1669.4 to 1689.2 ps, 1 delay stages, target 1685.0 ps
  cts: u_slice3/clk from 1504.3 to 1691.4 ps, 9 delay stages, target 1685.0 ps

Every slice pin now lies within 12 ps of its target. The hub tree itself
does not hold together, though. After the delay its registers run from the
median of 1,685 ps to 2,169 ps at the far end of the strip::

     482.35         network latency scan_lockup_7_3/CLK
            2168.92 network latency u_wb_chain/g_stage[3].beat[13]$_SDFF_PN0_/CLK

Driven from the mux at the west edge, the builder's tree runs 17 to 18
buffers deep, and the channel registers and writeback stages at the east
end arrive about 480 ps after the median, against 100 ps of skew allowed.
The lockup latches ride on the slice nets' own short branches and arrive
up to 1.2 ns before their slice pins. The next step is a trunk of our own
along the strip, with its taps at equal delay in each channel and the
builder run below the taps only. The whole stage has not
been run with this step, so the tree reports, the timing repair, the
legalization after it and the hold buffer count are still missing.

What failed or went unchecked:

- No run reached timing repair, so there are no repaired setup, hold or
  hold buffer figures for the top's tree.
- With the placed views the slices are balanced as registers at their pins.
  Their 828 fF pin needs a BUFx24 with a slew of about 500 ps, which the
  routed views will not have. The slice path to ``u_slice3`` runs through
  1.3 mm of repeaters, so the hub tree is delayed to about 1.7 ns, about
  1.8 clock periods. The stages between the muxes and the registers are not
  common to hub and slice paths, so the 5% derate counts on most of that
  latency on both sides of every crossing. The balance is at SS only, and
  the wire and pin delays of the slice paths scale less than the hub's
  buffer stages at FF.
- Skew within each slot (``clk_slot0`` to ``clk_slot4`` in shift) was not
  measured, since the stage reads the functional constraints with
  ``test_mode`` held at 0, where the slot clocks reach only the capture flop.
- The line-state register file's clock pins stay 76 ps later than their
  target after climbing five levels.
