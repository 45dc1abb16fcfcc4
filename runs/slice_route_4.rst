Slice route 4: fences that hold, and the west column
=====================================================

Run 10 of route 3 left 2,226 overflow in the trial global route of the
legalized slice, at the first data pair's channel and at the east end of the
row. This series found two faults in the flow that let fenced logic out of
its strip, and then a third congestion source that only the clock tree
stage brings: the hold buffers of the request inputs. All runs used six
threads for the flow stages. Trial routes are the global route of the
legalized slice (stock adjustments of the global route stage, ten
congestion iterations, ``-allow_congestion``), before any tree.

Run 11: scan flops left their fence
-----------------------------------

The cells in each data channel were counted by module on run 10's
placement. Channel 0 held 128 ``u_data/last_data`` and 20
``u_data/current_data`` registers, which the floorplan had put in the data
path group north of the row. ``scan_swap.tcl`` destroys each flop and makes
its scan twin as a new instance, and a new instance joins no group, so every
fenced register was free again from the scan swap on. The swap now adds the
scan flop and its D inverter to the group of the flop it replaces::

  scan_swap: slc_slice swapped 6017 flops (SDFHx1_ASAP7_75t_L 6017), 0 D inverters,
    635 kept in their placement groups, ...

Trial overflow fell to 945, now at the east end (x 280 to 320 um), on the
read chain. The net from pair 3's select (at the foot of channel 3) to
pair 2's join ran through a repair buffer that global placement had put at
the foot of channel 2, so it crossed a data macro at y = 11 um::

  u_data/g_pair[2].g_chain.u_join/place5635 BUFx6f_ASAP7_75t_L A 282.474 11.34  (no group)
  u_data/g_pair[3].u_merge/_177_ AO22x1_ASAP7_75t_SL Y 324.594 2.7

Run 12: repair buffers join their loads' fence
----------------------------------------------

Before each legalization, ``flow/scripts/fence_buffers.tcl`` gives a repair
buffer or inverter whose loads all stand in one group to that group, and
moves it onto the nearest point of the region::

  fence_repair_buffers: 245 buffers joined the group of their loads

Placed at -1.3 ps (TNS -3.6 ps), the trial route overflowed 268::

  M2   482292   182362   37.81%   2 / 0 / 141
  M3   726036   282814   38.95%   1 / 6 / 79
  M4   680986   225103   33.06%   3 / 1 / 20
  M5   646374   145918   22.57%   0 / 2 / 28
  Total 2535688 836197   32.98%   6 / 9 / 268

The tree stage then ended at -15.3 ps setup (TNS -362.8 ps) with hold met
(+33.1 ps SS, +14.8 ps FF), 39,316 cells. The data SRAM clock pins now
climbed three to five levels (from 413 to 504 ps down to 259 to 310 ps,
against a target of 312.5 ps), so the SRAM clocks are where the plan puts
them.

The global route stage failed after its 50 congestion iterations (45
minutes) with 5,492 overflow, all but some 240 of it at the west end::

  M2   481870   204894   42.52%   7 / 1 / 2002
  M3   726036   315755   43.49%   0 / 15 / 1607
  M4   680986   244971   35.97%   18 / 1 / 1328
  M5   646374   160615   24.85%   0 / 9 / 555
  Total 2535266 926235   36.53%   25 / 26 / 5492

By area, 2,236 of it was in the 12 um west column and 3,006 over the first
tag macro, where no signal layer has capacity. The nets named most were
chains of hold buffers between the input buffers and the input registers::

  net10961: hold10961/Y @1.188,21.6 -> hold7047/A @8.046,38.07
  net56:    input56/Y @1.998,21.33 -> hold10867/A @10.206,30.24

Hold repair had put 1,643 of its buffers in the column. The input budgets
count from the mean register clock arrival with a minimum delay of zero,
and the input registers sit behind the clones of ``u_in.u_input_gate``,
whose clock arrived about 67 ps after that mean (382.2 ps against 315.6 ps
at SS on one path). Every input bit therefore needed a chain of three or
four buffers beside the pins, and the request pins in the south part of the
edge reach the logic over the tags only through the column. The trial
routes before the tree could not show this, since they have no hold
buffers.

Run 13: a wider column, early input registers and the grid fix
--------------------------------------------------------------

- The west column is 24 um (was 12). The die grows from 353.9 to about
  365.9 um.
- ``hang_gate_clocks`` (``flow/scripts/sram_clocks.tcl``) gives each clone of
  the input gate its own clock buffer, whose input climbs the tree until the
  gate's latest register arrives 20 ps before the mean. On run 12's tree the
  clones moved three levels up, from about 407 to 302 ps.
- The SRAM power grid's halo is 1.5 um on the north side, so the first rail
  above the tag pair gets its via stacks again. With the 2 um halo that rail
  was fed only from straps 43 um apart, which made it the worst IR point of
  the slice once the tree was built (6.82 mV at one times load, against
  3.27 mV with the fix, on run 12's tree, stated activity).
- The clock tree stage now lists ``clock_gates.tcl`` and ``sram_clocks.tcl``
  among its inputs, so that a change in either reruns it.

Run 13 placed at -1.1 ps (TNS -2.0 ps), 33,420 cells, 50% utilization.
The input gate's sixteen clones climbed four levels, from 441 to 485 ps down
to 290 to 317 ps against a target of 335.4 ps, and the tree stage ended at
-8.8 ps setup (TNS -55.2 ps) with hold met (+22.2 ps SS, +14.6 ps FF),
39,705 cells. Hold repair still put 1,089 buffers in the column, now twice
as wide. The global route stage failed again after 50 iterations, but with
142 overflow, none of it at the west end::

  M2   509865   211933   41.57%   1 / 1 / 9
  M3   767190   331127   43.16%   1 / 2 / 80
  M4   718029   268559   37.40%   1 / 1 / 18
  M5   683449   199328   29.17%   1 / 1 / 35
  Total 2678533 1010947  37.74%   4 / 5 / 142

It stands at the mouths of data channels 0 and 2 (x 180 to 220 and 280 to
300 um, y 70 to 90 um), on vertical edges that still have capacity, with
``u_data`` nets, ``pair_data`` and ``data_write_data`` named most. About 270
signals a pair turn north there into the strip. M5 is 29% used, carries no
pin access and has its straps as blockages of their own, so the global route
stage now keeps 10% of M5 free instead of 20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
     - Run 13
   * - Placed WNS, ideal clocks
     - +3.1 ps
     - -1.7 ps
     - -1.3 ps
     - -1.1 ps
   * - Placed cells
     - 33,359
     - 33,287
     - 33,287
     - 33,420
   * - Trial global route overflow, placed
     - 2,226
     - 945
     - 268
     - not run
   * - Setup after the tree, SS
     - -6.4 ps
     - not run
     - -15.3 ps (TNS -362.8 ps)
     - -8.8 ps (TNS -55.2 ps)
   * - Hold after the tree, SS / FF
     - +25.6 / +9.9 ps
     - not run
     - +33.1 / +14.8 ps
     - +22.2 / +14.6 ps
   * - Global route stage overflow, 50 iterations
     - stopped at iteration 37
     - not run
     - 5,492
     - 142

Runs 14 and 15: the utilization band
------------------------------------

Run 14 repeats run 13's global route stage with 10% of M5 held back. The
clean-clone CI run on commit ``4c4cfc2`` then stopped in the floorplan check,
because the wider column had taken the core below its utilization band::

  check_floorplan: die aspect: 365.90 x 117.18 um, 3.12:1 (target 3:1 +- 0.15) ok
  check_floorplan: utilization: 50.2% (target 54% +- 3) MISS

The width is set by the macro row, its channels and the column, not by the
cell area, so the 3:1 shape and the 54% cannot both be kept at that width.
Run 15 therefore narrows the column to 18 um, 50% more than the 12 um that
overflowed, and the tag channel from 36 to 33 um, which showed no overflow in
runs 12 and 13. The core is 354.73 x 115.02 um (die 356.89 x 117.18 um).

Run 14's global route (24 um column, 10% of M5 held back) converged with no
overflow::

  M2   509865   197781   38.79%   0 / 0 / 0
  M3   767190   299607   39.05%   0 / 0 / 0
  M4   718029   271397   37.80%   0 / 0 / 0
  M5   764125   214382   28.06%   0 / 0 / 0
  Total 2759209 983167   35.63%   0 / 0 / 0

Timing on its parasitics was far from the tree stage's, so the stage's repair
was stopped at -593 ps after a few minutes, and no detailed route was run::

  global_route slow: setup -834.3 ps, tns -258141.9 ps, hold -302.6 ps
  global_route fast: setup -266.7 ps, tns -19837.6 ps, hold -314.8 ps

A global route of the same tree with five congestion iterations showed the
cause. The routed nets are two to four and a half times their half
perimeter, clock nets included, and the branches behind the clock gates
arrive up to 400 ps after the free registers (setup skew 406 ps)::

  net                                  half perimeter   global route
  u_lookup/_06044_                     77.3 um          351.7 um
  clknet_leaf_6_clk                    54.9 um          176.1 um
  clknet_1_0_1_clk                     119.2 um         270.8 um
  u_lookup/net6265                     51.1 um          100.9 um

``make ir-slots`` on run 13's tree database (new grid, stated activity of
0.20 a cycle, placement) meets the slice's shares at 1.25 times load::

  func         VDD        34.1      3.804          0.755          1.000 pass
  shift        VDD        14.4      2.140          0.425          1.000 pass

The placement estimate, which the tree stage and every stage before it
repair against, sees none of these detours. The route guides of two of these
nets show why. Both join cells in the west column with cells in the tag
channel, on either side of the first tag macro::

  u_lookup/_06044_     u_lookup/_09608_/Y at (22.8, 45.4), in the column
                       u_lookup/_11748_/A1 at (63.1, 24.6), in the tag channel
  clknet_leaf_6_clk    clock gate clones at (13.6, 29.2) and (22.0, 29.4), in the column,
                       and at (61.9, 30.2) and (64.5, 33.2), in the tag channel

The tag macros block M1 to M4, so no horizontal track crosses them, and
every such net climbs over the macro's north edge at y = 48 um and comes
back down on the other side (the first net's guides reach y = 109 um). The
placer and the tree builder measure these nets straight across the macro.
Already before the tree, the global route's wire length is well above the
placed half perimeter (559,934 um against 347,064 um in run 12, 1.61 times). Widening
the column only gave the placer more room to split the control logic across
the macro. Run 15 keeps this floorplan and will show the same detours; the
cure is a floorplan in which no logic stands west of the tags, with every
pin on the west edge above them.

Run 15 (18 um column, 33 um tag channel, the committed floorplan) placed at
-0.8 ps (TNS -0.9 ps). Its tree stage ended at -13.9 ps setup (TNS
-135.2 ps) with hold met (+22.9 ps SS, +14.8 ps FF), 38,913 cells, and hold
repair needed 2,647 buffers (4,892 in run 13). The data SRAMs' clock
buffers climbed one level only and ended at 361 to 422 ps against a target
of 314 ps (tags and check bits 278 to 312 ps). Its global route stage
failed after 50 iterations with 102 overflow, all of it at the mouth of the
tag channel (x 50 to 90 um, y 40 to 50 um), on ``u_lookup`` nets, the tag
write data and ``tag_rows``::

  M2   489917   199461   40.71%   1 / 0 / 1
  M3   736207   318261   43.23%   0 / 3 / 42
  M4   691251   265661   38.43%   1 / 0 / 8
  M5   732402   209117   28.55%   0 / 2 / 51
  Total 2649777 992500   37.46%   2 / 5 / 102

That is where the nets between the column and the tag channel turn over the
first tag macro, so it bears out the diagnosis above.

What was not run: a detailed route, ECO, GDS or routed views of any run in
this series, and a sign-off run of the slice. The timing figures rest on
placement parasitics except where global-route parasitics are named.
