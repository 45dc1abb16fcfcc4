# Olivenite-SLC

Olivenite-SLC is the shared cache slice array of an automotive multicore SoC, in ASAP7 at a
1,066 MHz cache clock. Four requester ports reach four identical 32 KB slices (64 sets of 8
ways, SEC-DED per 64-bit word) through a per-class set remap and a crossbar. Each of eight
software classes owns its own range of sets, so no class evicts another's lines. A walker
moves a class's lines after a remap under live traffic, and dirty lines leave on one AXI4
write port. The slice (`slc_slice`, 12 SRAMs) is hardened once and placed four times under
the top (`slc_top`, 3 register files). The plan is in [doc/spec.rst](doc/spec.rst) and the
behaviour at the pins in [doc/interface.rst](doc/interface.rst).

![slice after detailed placement](runs/slice_place.png)

The slice after detailed placement (run 16 of `slice_route_5`, drawn by `make picture-slice`):
the tags with their 33 um channel at the west end, then the check bits and the data ways in
mirrored pairs along the south edge, control and port logic over the tags, every pin on the
west edge above the tags, and the data array's logic in the strip along the north edge. The
legalized top with its lane regions is in [runs/top_place.png](runs/top_place.png)
(`top_place_14`), the first detailed route of the top (`top_route_1`, with its markers) in
[runs/top_route.png](runs/top_route.png), and the routed slice of run 28 (`slice_route_10`, M2 to M6, drawn from its
final DEF by the picture script) in [runs/slice_route.png](runs/slice_route.png).

**Not signed off.** This README describes the RTL and flow at the commit that carries it.
Its figures name their runs, and each run's record names its commit.

- RTL. A request, INSTALL beat or maintenance operation refused for a macro port now waits
  in a pool of 17 entries that the ports and the buffer share, queued per source, so every
  request that its requester sends again at once is answered within the bound of the
  specification (Protocol properties), however many requests of its port are outstanding
  or refused. The cases `both_entries_held` and `resent_reads_ahead` failed on the RTL of
  `6738f9f` (READ of L0 answered after 23 RETRY, 334 cycles, and after 214 RETRY, 3,008
  cycles) and pass on this RTL (2 RETRY, 40 cycles); both run in the forward run of the
  sign-off bench. Earlier mends at the pins are listed in
  [runs/bench_faults_1.rst](runs/bench_faults_1.rst) and
  [runs/bench_faults_2.rst](runs/bench_faults_2.rst).
- Slice layout. Run 43 lays out the slice of this RTL
  ([runs/slice_route_16.rst](runs/slice_route_16.rst)). Its synthesis gives the waiting
  requests 5,598 cells (2,128 before) and the slice 37,918 cells, and its detailed placement
  ends at -26.3 ps at SS (TNS -1.80 ns). Its tree stage ends at -65.9 ps setup at SS and
  +15.0 ps hold at FF, with 6,550 hold buffers. Its global route stopped with 6,017 gcells
  of overflow (GRT-0116) over the macro row and the data strip, on nets of `u_data` and
  `u_broken`, where run 40 had none; the cause is not found yet. It has no detailed route. The last finished layout of the slice is
  run 40 (RTL of `12a45b9`, flow of commit `8336e7c`,
  [runs/slice_route_15.rst](runs/slice_route_15.rst)): routed to its final database, its
  whole sign-off run `slice_signoff_8` ended `SIGNOFF FAIL` on slack (-83.0 ps at SS) and
  clocks (53.0 ps port register skew against 46.9 ps), with its static drop within its
  share (0.53%).
- Top layout. The last finished layout of the top is top route 1 of the RTL of commit
  `8d5e0c4` (`top_route_1`, whole sign-off run `top_signoff_1`); top placement 24 placed the
  RTL of `12a45b9` on run 38's routed views. Every top layout figure in this README and in
  `signoff/pending` was measured on slice views written without wire parasitics, which give
  the slice about 280 ps too little clock insertion at SS
  ([runs/slice_views_1.rst](runs/slice_views_1.rst)), so each is optimistic. The flow now
  writes the slice's routed views with their SPEF, and no top has been placed, balanced,
  repaired or routed on such views of this RTL.
- Scan hops at the top. In func the constraints remove hold between `clk_fabric` and
  `clk_cache`, so no stage that has run repairs hold on the scan hops from the AHB side's
  registers into the hub. `top_signoff_1` misses hold in shift and capture by 986.3 ps at SS
  on 171 of them. The flow's hold stages under the capture constraints
  (`9_2_test_hold_slow`, `9_3_test_hold_fast`) have not run.
- One-off scripts. `flow/eco/run38_margin_m4.tcl` ran once, on run 38's detailed route
  (flow of commit `ca2ca96`); it is outside the build and CI, and no later layout needs it.

The layouts of record before run 38, both of the RTL of commit `8d5e0c4`: the slice is
routed to GDS (run 28 of `slice_route_10`), and its whole `signoff run` ended `SIGNOFF
OPEN` with setup +5.9 ps at SS and hold +4.8 ps at FF, rtl open on its `tool:` row
([runs/slice_signoff_6.txt](runs/slice_signoff_6.txt)). The top's first whole `signoff run`,
on top route 1, ended `SIGNOFF FAIL` ([runs/top_signoff_1.txt](runs/top_signoff_1.txt)); the
own checks ran on the final data of both levels (`own_final_1`). The slice runs between
them are recorded in `runs/slice_route_11.rst` to `runs/slice_route_15.rst`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| bench line and branch coverage | 90% | passes on both levels, with one unreachable arm left out at the slice and two at the top | `make bench` in the clean-clone CI dry run on commit `803721b` |
| mutants caught, all modules | 26 of 30 | 28 (top), 26 (slice) | `make bench` in the clean-clone CI dry run on commit `803721b` |
| mutants caught, control logic | 14 of 20 | 18 (top), 16 (slice) | `make bench` in the clean-clone CI dry run on commit `803721b` |
| control outputs known after every reset | no X | none unknown | `make signoff-own` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | -3.9 ps (ideal clocks) | `slice_route_5` (run 16) |
| slice setup and hold, routed (sign-off, SS and FF) | 0 | +5.9 ps setup at SS and +4.8 ps hold at FF after the timing ECO round (run 28); -73.3 ps setup, 83 endpoints, before it (run 23) | `signoff run` on `slice_route_10` run 28 and `slice_route_8` run 23 |
| slice setup and hold after the clock tree | 0 | run 20: +0.1 ps setup and +15.0 ps (FF) hold with 4,033 hold buffers, on the global route's parasitics read back over placement estimates; -142.8 ps setup on a fresh route of that database | `slice_route_7` (run 20) |
| slice global route overflow | 0 | 0, and -52.1 ps setup, +30.1 and -0.8 ps hold after the stage's repairs on its parasitics (run 20); 0, -52.7 ps setup (TNS -0.87 ns), +20.4 and +12.7 ps hold with the corrected tree (run 23) | `slice_route_7` (run 20), `slice_route_8` (run 23) |
| top setup slack after placement | -47 ps, 0 at sign-off | +0.19 ps with run 28's slice views and the M6 routing view (placement 22; +0.26 ps for placement 21 on the older views); -63.4 ps (TNS -0.08 ns, 2 endpoints) with the register files at the hub's west end beside a writeback buffer region (placement 18); -1.9 ps with the density alone (placement 17); -20.7 ps (TNS -0.06 ns, 10 endpoints) in top placement 14 (every top figure here: on slice views without wire parasitics, optimistic) | `top_place_18`, `top_place_17`, `top_place_14` |
| top global route overflow | 0 | 19,209 on the repaired tree 9 of top placement 21 (M6 and M7 at 0.10); placed route of placement 22: 7,417 (placement 21: 17,058 with M6 and M7 at 0.15, 7,489 at 0.10); 76,339 on the repaired tree of top placement 18 (36,489 on M7; 6,164 horizontal and 3,264 vertical in the hub); 17,952 in a trial route of placement 18 with the slices' M6 strap rows as blockages of the top's own (against 41,810 for the same route with the abstract's obstructions, `top_grt_5`; that view is now in the flow); placed route of placement 18: 41,648 (23 in the hub); 101,365 for placement 17, 153,757 for placement 14, and 282,181 on the repaired tree of placement 14 (every top figure here: on slice views without wire parasitics, optimistic) | `top_cts_9`, `top_place_18`, `top_cts_7`, `top_place_17`, `top_place_15` (baseline route of placement 14), `top_cts_5` |
| slice cells | about 24,000 | 39,004 routed (run 28), 38,991 (run 23), 40,554 (run 20), 33,420 placed in run 13 | `slice_route_10`, `slice_route_8`, `slice_route_7`, `slice_route_4` |
| top cells | 14,000 required, 22,000 planned | 53,073 synthesized, 70,094 after setup repair (placement 22), 95,477 after the tree and its repairs (tree 10); 97,615 after tree 7 (every top figure here: on slice views without wire parasitics, optimistic) | `top_place_9`, `top_place_18`, `top_cts_9`, `top_cts_7` |
| slice utilization | 54% | 52.9% placed (346.7 x 117.2 um), 54.5% routed (runs 23 and 28) | floorplan check in the clean-clone CI run on `20c1063`; metrics script on run 23's and run 28's final databases |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | slice, routed: 0.67% func and 0.51% shift at 1.25 times load (the IR script on run 28's final database; 0.70% and 0.51% on run 23's); top, on top route 1's final database: 9.93% VDD and 11.51% VSS func (limit 2.0% at 1.25 times), worst at the register files at the die's west end, and 3.0 to 4.2% in each shift slot, 10.60% func for the levels added (limit 3.0%); the sign-off command's own check gives the top 5.59% VDD and 6.79% VSS at the same macros (limit 1.6%) (every top figure here: on slice views without wire parasitics, optimistic) | `own_final_1` (`make ir-slots`), `top_signoff_1` |
| SLVT share | 35% at most | 22.4% (slice, routed, run 28; 21.8% in run 23), 19.5% (top, top route 1) (every top figure here: on slice views without wire parasitics, optimistic) | `make metrics-slice` script on run 28's final database, `make metrics-top` on top route 1's (`own_final_1`) |
| hold buffers | 10% slice, 8% top cell area | slice 5.64% of cell area (4,410 buffers, routed, run 28); top 10.76% (22,984 buffers, 1,687.0 um2 of 15,678.1 um2, top route 1), over its limit. Both by the metrics script once it counted buffers at any depth of the hierarchy: before, it matched whole names and counted 1,299 (1.66%) in the slice and 3,737 at the top. The tree repair stage stops at the buffer cap, with hold unmet, after 9,915 cells (4.9%) on tree 10 and 9,920 on tree 11 (every top figure here: on slice views without wire parasitics, optimistic) | `own_final_1`, `top_cts_9`, `top_cts_10` |
| clock skew | 100 ps | slice 235.1 ps over every register and macro clock pin on the final SPEF (323.2 to 558.4 ps, the earliest early arrival against the latest late one; 194.1 ps in run 23), so the metrics script fails. By late arrivals at SS alone the registers span 390.0 to 558.4 ps and the SRAMs 366.2 to 447.6 ps; six registers of `u_data`'s stage 3 (`stage3_select[0]` to `[4]`, 505 to 516 ps, and `stage3_data_forward`, 558.4 ps) stand after the next latest at 481.4 ps, and without them the registers span 91 ps (a probe of our own on run 28's final database); port register skew 44.0 ps against 46.9 ps in the sign-off command, none of 1,138 over, and clock pin slew 52.3 ps at TT against 60 (routed, run 28; 50.5 ps with 33 over in run 23); across the hierarchy, flat timing of top route 1 with run 28's slice gives 490.4 ps at SS and 382.8 ps at FF for clk_cache, and the top's own clk_cache registers span 486.4 ps (`make metrics-top`); within each shift slot the same flat timing gives 1,033.5 ps on clk_slot0 at SS and 183 to 1,433 ps on clk_slot1 to clk_slot4, a range that `own_final_1` does not break down by slot (every top figure here: on slice views without wire parasitics, optimistic) | `make metrics-slice` script and `signoff run` on run 28's final database, `slice_route_10`, `own_final_1` |
| hold in shift at each slot | met | every slot boundary of the array meets hold in shift at both corners, by 321.6 ps at the least (slot 1 to slot 2 at FF; flat timing of top route 1 with run 28's slice); inside slot 0 the top misses hold by 986.3 ps at SS on 171 endpoints, from the AHB side's registers into scan inputs of hub registers, whose trees differ by about 1 ns in test mode (the tree stage now balances them, tree 11, not yet routed) (every top figure here: on slice views without wire parasitics, optimistic) | `own_final_1`, `top_signoff_1` |

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Murphi models of the message protocol and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels; own SRAM models; SEC-DED units with their own tests (`make unit`).
- The self-checking top-level bench and its reference model, twelve runs, all passing on
  both levels (`signoff run --only lock,design,bench`), with full line and branch coverage.
- Mutants on the RTL with the pool of waiting entries, in the clean-clone CI dry run on
  commit `803721b`: 26 of 30 at the slice and 16 of 20 in control logic, 28 of 30 at the
  top and 18 of 20 in control logic. The survivors are listed in `doc/verification.rst`,
  with the reason why no pin shows them where it has been worked out; three control
  survivors of the slice (#90, #98 and #100) and one of the top (#101) are not argued, and
  one of the slice (#102, a queue order bit loaded as 0) can be seen at the pins but is
  caught by no case yet, although the held cases now check the pass at which the READ of
  L0 is served (`make bench` on commit `678f76e`: the same counts and survivors).
- SBY proof of the table handshake (`formal/`).
- Constraints by mode, the flow through detailed placement of both levels, scan swap and
  stitch into eight chains, the floorplan check, the scan shift simulation, and `signoff run
  --early` on both levels.
- The slice's read chain, fences and floorplan (`slice_route_3` to `slice_route_5`): the
  pair selects and chain joins are kept modules, the data array's logic and the repair
  buffers of its nets stay in the strip north of the row, and the first tag macro stands at
  the west edge with every pin above the tags, so that no net runs around a tag macro. The
  clock gates are split into clones of 16 registers, the SRAM clocks and the input
  registers' gates are hung early on the tree, and the slice's global route converges with
  no overflow.
- The top's reset chain, one register copy per lane, port queues with their own copy of the
  arbitration, a registered memory port, the class table's outputs in two stages per lane,
  and a legalization that finishes in 4 minutes (`top_place_3` to `top_place_9`). With the
  slice routing view, the repeater chains shared between the bands, a second setup repair
  after settling and a tie cell for each load, the legalized top is within the -47 ps of
  this stage (-20.7 ps, TNS -0.06 ns, `top_place_12` to `top_place_14`). Both levels are
  thus placed at full size within 5% of the period at SS (the slice at -3.9 ps, run 16).
- Own checks, each with a self-test that sees it fail on a bad input: the four-state reset
  check in Icarus (`make signoff-own`), the layout metrics script, the scan flush through
  every chain of the array (`make scan-flush`, 8 of 8 on the placed databases), the IR
  drop per shift slot (`make ir-slots`) and flat timing of the whole array
  (`make flat-timing`, self-test on placed data). `make signoff` runs the sign-off command
  on both levels and then these checks. Each check ran by its own target on the final
  data of both levels (top route 1 and run 28, `own_final_1`); `make signoff` as one target
  has not run. Before commit `030316e` the metrics script matched hold buffers by the whole
  instance name, which missed those inside units and undercounted both levels (the slice's
  1.66% is 5.64%); `make metrics-top` came with it.
- Gate simulation of the routed slice in the top's bench passes all 24 runs (runs 20 and 23), with
  the top's checks off in test mode.
- The slice's timing (`slice_route_9`, `slice_route_10`). A timing ECO round after the first
  ECO round (`flow/scripts/timing_eco.tcl`, now in the chain to the final database) does
  the following on run 23's routed database:
  - SLVT swaps of the same width on paths within 10 ps of failing;
  - moves three select registers from the latest leaf onto nearby SRAM clock buffers;
  - a BUFx4 at the one register clock pin over 60 ps at TT;
  - RVT twins for the clock buffers of the input stage's three gates, whose registers
    arrived 50.5 ps before the port registers' mean;
  - hold repair;
  - repeaters on five long signal nets and on one SRAM clock feed.

  In run 28 the sign-off command passes slack (+5.9 ps setup at SS, +4.8 ps hold at FF),
  electrical (no pin over 0.32 ns), clocks (port register skew 44.0 ps, clock pin slew
  52.3 ps at TT), drc, lvs, routing, gatesim and every other check but rtl.
- The first full pass of both levels: each is routed to GDS (the top dirty, `top_route_1`),
  each has had a whole `signoff run` in func, shift and capture at SS, TT and FF with every
  miss on a `signoff/pending` row (the slice's run 28, `slice_route_10`; the top's
  `top_signoff_1`, whose timing audit completed in a second run with a longer time-out),
  and the own checks have run on the final data of both levels (`own_final_1`).
- RTL freeze at the content of `rtl/` in commit `39459b0`; a later change needs a reason from
  a report, a review finding or a failing test. The changes since, each for a failing bench
  case, are listed in [runs/rtl_freeze.rst](runs/rtl_freeze.rst).
- Corrections of the specification, interface, integration notes, design review, protocol
  models and pending list where they were false of the design or left a reader to guess.

Open (also in `signoff/pending`):
- The layout and whole sign-off of both levels on the current RTL: run 43 of the slice stopped at
  its global route with 6,017 gcells of overflow, and no top has been laid out on it. The top's lane
  timing on routed slice views with SPEF is open: trials on run 29's views
  ([runs/top_cts_11.rst](runs/top_cts_11.rst) to [runs/top_cts_13.rst](runs/top_cts_13.rst))
  left lane 3's loop of four hops at -648.4 ps at SS with the 5% derates (-119.3 ps
  without), since a slice's clock and the top's registers share nothing after the port.
  What is left to try is a shorter slice insertion (520.9 ps at SS), slice outputs and
  inputs registered at their pins, and faster repeated wires on the lanes. The top's hold
  stages under the capture constraints have not run.
- Weaknesses found by reasoning: the bounds of the waiting requests rest on reasoning and
  the bench, since the Murphi models have no liveness check, and no case drives a request to
  the pool's general bound (15,000 cycles); the bounds for a readout and an install rest on
  the bench's own derivation from the stated passes (`doc/verification.rst`).
- The top (`top_place_17`, `top_cts_7`, and since then `top_place_18` and `top_cts_9`). Cut lines through the placed route of top
  placement 14 showed the hub's cells packed against its east end at the placer's target
  density of 0.6, with 2,509 of the writeback buffer's nets crossing the register files'
  column at the hub's exit. With a target density of 0.45 at the top, and the column at
  the hub's west end beside a region that holds the buffer, the placed route overflows
  41,648 against 153,757 and the hub none of it; the legalized top misses by 63.4 ps on
  two endpoints of the writeback chain's hub stage, whose buffer now stands at the other
  end of the hub. The tree on it ends at -241.0 ps setup (TNS -76.5 ns, against
  -886 ns on placement 14) with hold met at both corners, but its hold repair (9,422
  hold buffers by the repair's report, 18,840 cells and 9.0% of the cell area by the
  stage's count, against the top's 8%) brings some overflow back into the hub. The tree's global route overflows 76,339 (36,489 on
  M7, the only vertical layer over a slice, mostly over the first two slices) at
  -387.4 ps. The worst path is lane 3's configuration crossing from the hub to channel 2
  (-241.0 ps). The earlier trials are in `top_place_15`, `top_cts_6` and `top_grt_4`.
  - Hold: every one of the 4,720 hold misses at FF on that tree starts at an input
    port. The timer credits no common path between an input's reference pin and the
    register that captures it. So the 5% derates on the top's 730 ps insertion at FF
    leave about 73 ps to build on each input bit. A tap of their own, 31 ps early, for
    the registers that capture inputs cut the worst miss only from -90.3 to -80.5 ps
    and left the repair's volume as it was (`top_cts_8`, not kept).
  - M7: most of the M7 overflow lay where the global router gave M7 no capacity across
    the slices' M6 strap rows (6,152 of 6,260 capacity-free vertical gcells over the
    slices). In a trial route of placement 18, the rows as M6 blockages of the top's
    own, in place of the abstract's obstructions, took the overflow from 41,810 to
    17,952, and M7's from 26,044 to 3,460 (`top_grt_5`).
  - That view is now in the flow (`top_place_18`). Placement 20's legalization had
    failed on 108 tie cells of the register files' constant pins, which settling does
    not move, and those cells now join the writeback buffer's group. With M6 and M7 at
    0.10, whose gcells hold 8 or 9 tracks and meet no pin over a slice, placement 22's
    placed route overflows 7,417 and meets its stage at +0.19 ps.
  - The tree on it (tree 10, `top_cts_9`) ends at -233.2 ps setup and -73.4 ps hold at
    FF, because its hold repair stopped at the buffer cap (RSZ-0060) in both rounds. Run
    28's slice views give 25 ps more slice insertion at SS than the views that the top
    read before. Tree 9, on those older views, met setup at -179.2 ps and hold at FF
    within 9.3 ps, and its global route overflows 19,209, 6,637 of it in the hub where
    the hold buffers went.
  - Next: hold at the input ports (the repair's volume and cap, and the top's hold
    buffers at 10.76% of its cell area), lane 3's crossing, the slice pins' balance
    (u_slice1 59 ps late), the remaining overflow over u_slice0, the grid at the register
    files (IR), the func exception for the test paths behind the lockup latches, func
    budgets on the scan ports in place of false paths that match nothing, a buffer between
    `clk_test` and the slot ring, the clock pin slews over 60 ps at TT, the reset-to-output
    path in the test modes (`rst_fabric_n` to `ahb_hreadyout`, -373.5 ps at SS in shift),
    and the global route stage's repair time.
  - A first detailed route of tree 9 (`top_route_1`) ran the router's rounds 0 and 1 only
    (`TOP_DRT_ITERATIONS=1`), since a round took about 40 minutes at 10 threads and 22 GB
    and the default of 64 rounds could not end within the stage's five hours. It leaves
    16,596 markers, 7,074 of them on M6 and M7 where the global route overflowed over
    u_slice0, at -236.6 ps setup at SS and -99.8 ps hold at FF.
  - The first whole sign-off run of the top (`top_signoff_1`) ran on that route after the
    final stage had connected the tree stages' untouchable cells to the supply (global_connect
    skips them, ODB-0383) and put the hand-off abstract's obstructions back into the slice's
    master, with `[[allow]]` entries for the lockup latches, the fixed AXI outputs and the
    unread inputs, and the inserted scan compared with test_mode low. It ended `SIGNOFF FAIL`
    after 3 hours: 17 checks pass; size, routing (16,340 markers), drc (2,347 in the sampled
    windows), lvs (480 shorts), electrical (1,125 pins over the slew limit at SS) and slack
    (setup -469.5 ps at SS, hold -98.2 ps at FF, hold in shift -986.3 ps) fail as the
    unfinished route and the missing repairs lead one to expect; ir fails at 5.59% on VDD
    at the register files against 1.6%; the timing audit at func SS ran past its
    60-minute time-out, so sdc, exceptions, constrained and clocks could not run. Run again
    alone with patience 6 (now in the configuration), sdc passes and the other three fail:
    the func false paths on the scan ports match no path and leave those ports without a
    delay, the slot ring hangs on `clk_test` with no tree, port register skew is 48.4 ps
    against 46.9 ps at SS in func and 928.3 ps against 500 ps on `clk_slot0` in shift, and
    120 clock pins exceed 60 ps of slew at TT. levels found no run of the slice in that build
    folder, and with the slice's own report named it is `OPEN` on the slice's `tool:` row.
  - The worst setup paths in func at sign-off are test paths into the lockup latches and the
    slices' `scan_in` pins, which the sign-off SDC times at the cache period in func; without
    them func setup at SS is -260.1 ps (our reading of the command's report). That exception
    is not written yet.
  - The shift and capture hold misses are chain hops from the AHB side's registers into hub
    registers: in test mode both run on slot 0, and the AHB side's tree is about 1 ns shorter
    than the hub's. The tree stage now balances it in test mode (tree 11, `top_cts_10`: 38
    delay stages on the fabric mux's slot input, 1,078.3 ps against the hub's 1,071.5 ps),
    and the global route stage repairs slews, loads and setup on its parasitics. Tree 11
    ends the tree repair at -233.2 ps setup and -73.7 ps hold at FF, its hold repair again at
    the buffer cap. Its global route overflows 14,804 before the repairs on the route's
    parasitics; the slew and load repair took about 100 minutes, and the setup repair after
    it and the detailed route had not ended when this README was written.
  - The own checks on top route 1's final data with run 28's slice (`own_final_1`): flat
    timing fails in every mode (func setup -579.6 ps at SS, hold in shift -986.3 ps) but
    every slot boundary meets hold in shift by 321.6 ps at the least; the scan flush passes
    8 of 8 chains; the IR script gives 9.93% VDD func at 1.25 times load against 2.0%,
    worst at the register files; the metrics script gives the top 10.76% of its cell area
    in hold buffers against 8%, and 486.4 ps of clk_cache skew.
- The rtl check fails every placed netlist of the slice while it passes the synthesized
  one, with the command's version 1.6d too, and equiv proves the final netlist equal to
  the synthesized one. It was tried again in the whole run on run 28 and once more alone
  (`signoff run --only rtl`) on the same database (1,756 registers, the same 258 macro
  inputs and one output both times), and stands as a `tool:` row in
  `signoff/pending`. It was tried once more alone on run 28 with the same result
  (`top_signoff_1`). It is the one item between the slice and `SIGNOFF PASS`.
- Both levels are over their planned size: the slice at 39,004 routed cells (8 pending
  entries, which the finding-4 case needs) and the top at 53,073 synthesized cells.
- The capture-mode timing of scan_en (captured on clk_slot4) is not run at sign-off.

## Building and testing

The project needs these tools on PATH: `signoff` (the sign-off command), OpenROAD-flow-scripts
at `$FLOW_HOME` with its asap7 platform, `openroad`, `yosys` (with `read_slang`), `verilator`,
`iverilog`, `sby` with `yosys-abc` and `z3`, and `rumur` for `make model`. Put `build/` where
there is room; every result is rebuilt from the committed files.

The test command is `make ci`, which `.ci/run` calls. It runs the bench, coverage and
mutants on both levels through `signoff run --only lock,design,bench,coverage,mutants`, the
unit tests, the slice flow through detailed placement with its placement checks, `signoff
run --early` on both levels, the floorplan check, the four-state reset check and the
self-tests of the own checks.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make unit` | ECC and SRAM model tests |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make synth-slice`, `gpl-slice`, `place-slice`, `views-slice` | the slice flow, stage by stage |
| `make route-slice`, `final-slice`, `routed-views-slice` | the slice's tree, routing, fill, GDS and routed views |
| `make timing-eco-slice` | the timing ECO round on the routed slice (`11_2_timing_eco`, which `final-slice` reads) |
| `make synth-top`, `place-top`, `cts-top`, `global-route-top` | the top flow, its clock tree and its global route |
| `make route-top`, `final-top` | the top's detailed route (`TOP_DRT_THREADS`, 10, and `TOP_DRT_ITERATIONS` rounds), final database and GDS |
| `make picture-route-top`, `picture-route-slice` | the pictures of the routed top and slice in `runs/` |
| `make signoff-own`, `signoff-own-selftest` | the four-state reset check and its self-test |
| `make scan-flush`, `scan-flush-selftest` | the scan flush through every chain of the array (about 40 min in Icarus) and its self-test |
| `make ir-slots`, `ir-slots-selftest` | static IR drop per rail for the func peak and each shift slot, and its self-test |
| `make metrics-slice`, `metrics-top`, `metrics-selftest` | SLVT, hold buffers, utilization and skew of the final slice and top |
| `make formal` | the table handshake proof |
| `make signoff` | the sign-off command on both levels, then flat timing, the scan flush, the four-state check, IR per slot and the layout metrics of both levels (the top's final database as built) |
| `make flat-timing`, `flat-timing-selftest` | flat timing of the whole array and its self-test |

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
