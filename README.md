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
(`top_place_9`).

**Not signed off.** The slice is routed to GDS (`slice_route_5`, run 17). Its latest whole
`signoff run`, on run 17 with the ECO and final stages done again, ended `SIGNOFF FAIL` with
22 checks passed; slack, electrical, clocks and one gatesim run fail, and rtl is open on a
`tool:` row (`slice_route_6`, [runs/slice_signoff_2.txt](runs/slice_signoff_2.txt)). The
top is placed with a balanced but unrepaired tree, and its global route overflows. The figures below come from the runs named in the
table; each run's record names its commit or working tree. The README was last brought up
to date at the commit that carries this text.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| bench line and branch coverage | 90% | 100% lines and branches on both levels, three unreachable arms excluded | `signoff run --only coverage`, clean-clone CI run on commit `3335f83` |
| mutants caught, all modules | 26 of 30 | 27 (top), 26 (slice) | `signoff run --only mutants`, clean-clone CI run on commit `3335f83` |
| mutants caught, control logic | 14 of 20 | 18 (top), 17 (slice) | `signoff run --only mutants`, clean-clone CI run on commit `3335f83` |
| control outputs known after every reset | no X | none unknown | `make signoff-own` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | -3.9 ps (ideal clocks) | `slice_route_5` (run 16) |
| slice setup and hold, routed (sign-off, SS and FF) | 0 | -81.5 ps setup (326 endpoints, TNS -5.757 ns), +31.4 ps (SS) and +1.0 ps (FF) hold; shift and capture met | `signoff run` on `slice_route_5` run 17 |
| slice setup and hold after the clock tree | 0 | run 17: -9.9 ps setup, -45.0 ps (FF) hold with 649 hold buffers on placement parasitics, -305.9 ps and -108.5 ps on global-route parasitics before repair; run 18, repaired on resistance-aware global-route parasitics: -86.0 ps setup, -49.9 ps (SS) and -56.3 ps (FF) hold with 740 hold buffers (its database was not written) | `slice_route_5` (run 17), `slice_route_6` (run 18) |
| slice global route overflow | 0 | 0 after 13 iterations, wire 1.26 times the half perimeter, and 0 after the stage's repairs (-123.3 ps setup, +35.3 and +4.5 ps hold on its parasitics) | `slice_route_5` (run 17) |
| top setup slack after placement | -47 ps, 0 at sign-off | -61.7 ps (TNS -2.08 ns), legalized, one setup repair pass, 11.88 um bands, routed slice views; -34.2 ps with 8.1 um bands, two passes and placed views | `top_place_10`, `top_place_9` |
| top global route overflow | 0 | 526,999 before the tree, 575,877 (300,224 on M6) on the balanced, unrepaired tree | `top_place_10`, `top_grt_3` |
| slice cells | about 24,000 | 38,644 after the tree (run 17), 33,420 placed in run 13 | `slice_route_5`, `slice_route_4` |
| top cells | 14,000 required, 22,000 planned | 53,073 synthesized, 69,604 after setup repair | `top_place_9` |
| slice utilization | 54% | 52.9% placed (346.7 x 117.2 um), 54.8% routed | floorplan check in the clean-clone CI run on `3335f83`; metrics script on run 17's final database |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | slice, routed: 0.70% func and 0.51% shift at 1.25 times load (`make ir-slots` on run 17's final database), 0.76% in the sign-off command's own check (ideal supplies at the M6 pins); the top not measured | `slice_route_6` (run 17 finished again) |
| SLVT share | 35% at most | 21.8% (slice, routed, run 17), 23.0% (top, placed) | `make metrics-slice` script on run 17's final database, `top_place_8` |
| hold buffers | 10% slice, 8% top cell area | slice 1.99% of cell area (1,585 buffers, routed, run 17); the top has no tree | `make metrics-slice` script on run 17's final database |
| clock skew | 100 ps | slice 270.0 ps over every register and macro clock pin on the final SPEF (the SRAMs and input registers are clocked early on purpose), and port register skew 90.9 ps against 46.9 ps in the sign-off command (routed, SS); not measured across the hierarchy | `make metrics-slice` script and `signoff run` on run 17's final database |
| hold in shift at each slot | met | not measured | |

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Murphi models of the message protocol and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels; own SRAM models; SEC-DED units with their own tests (`make unit`).
- The self-checking top-level bench and its reference model, twelve runs, all passing on
  both levels (`signoff run --only lock,design,bench`), with full line and branch coverage.
- Mutants: 27 of 30 at the top and 26 of 30 at the slice, 18 and 17 of 20 in control logic.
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
  and a legalization that finishes in 4 minutes (`top_place_3` to `top_place_9`). The
  legalized top is within the -47 ps of this stage (-34.2 ps).
- Own checks, each with a self-test that sees it fail on a bad input: the four-state reset
  check in Icarus (`make signoff-own`), the layout metrics script, the scan flush through
  every chain of the array (`make scan-flush`, 8 of 8 on the placed databases), the IR
  drop per shift slot (`make ir-slots`) and flat timing of the whole array
  (`make flat-timing`, self-test on placed data). `make signoff` runs the sign-off command
  on both levels and then these checks. On the routed slice (run 17) the IR drop per slot
  passes and the layout metrics fail the 100 ps skew; the whole target has not run, since
  the top has no final database.

Open (also in `signoff/pending`):
- The slice's timing on global-route parasitics. Run 17's clock arrivals were 100 to 180 ps
  later on global-route parasitics than on the placement parasitics that the tree stage
  balanced and repaired on, and unevenly so, which left hold buffers in setup paths. The
  tree stage now places every clock gate at its registers' centre and repairs on
  resistance-aware global-route parasitics (`slice_route_6`). Run 18 finished those repairs
  at -86.0 ps setup and -56.3 ps hold (FF), but its database was lost to a script edited
  while it ran; run 19, with the repairs on parasitics read back from SPEF, met setup in
  minutes and then crashed in hold repair. The layout on record is still run 17's.
- The top (`top_place_10`, `top_cts_2`, `top_grt_3`): with 11.88 um bands and the routed
  slice views the legalized top reaches -61.7 ps after one setup repair pass. The tree
  stage now has an own trunk for the hub with taps in each channel and a buffer tree for
  scan_enable, and balances the hub's areas within 20 ps (150 ps over all registers), but
  its timing repair never finished. Its global route overflows 575,877 (300,224 on M6):
  about 600 M6 tracks cross a slice, against 1,424 signals over `u_slice0`, so no band
  within 12 um cures it. Fewer signals over the slices, or the M6 capacity that the router
  loses over a slice, is needed. The hub's clock gate enables fail by up to -318 ps with
  propagated clocks, and the paths into the slices' `scan_in` pins need the same allowance
  as the SI pins.
- The slice's first whole sign-off run (run 17 of `slice_route_5`) fails slack (-81.5 ps
  setup at SS), electrical (467 slew pins) and clocks (port register skew, 20 clock pins'
  slew). Its routing, drc and lvs failures came from the ECO stage, which wrote its database
  after an extraction that had dropped the router's 66,077 patch shapes; with the stage
  mended, run 17's layout passes routing, drc and lvs (`slice_route_6`). Its gatesim
  failure came from the bench's start, which never gave the reset synchronizers an edge;
  the 48 bench runs from random and all-ones start states now pass on the RTL, and gate
  simulation of a netlist has not been run again. The two unread `cfg_old_base` bits are
  listed with their reason. The rtl check fails every placed netlist while it passes the
  synthesized one, and equiv proves the final netlist equal to the synthesized one; it
  stands as a `tool:` row in `signoff/pending`. The top has no detailed route, GDS or
  sign-off run, and the own checks of `make signoff` have not run on final data.
- IR drop: on the tree database of run 13, with the grid fix of `slice_route_4`, the slice
  meets its shares (0.76% func and 0.43% shift at 1.25 times load against 1.0%, stated
  activity, placement). No routed database has been measured.
- Both levels are over their planned size: the slice at 38,644 cells after the tree (8
  pending entries, which the finding-4 case needs) and the top at 53,073 synthesized cells.
- The capture-mode timing of scan_en (captured on clk_slot4) is not run.
- Not yet run: gate-level simulation of the final netlists. The RTL is not frozen.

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
| `make synth-top`, `place-top`, `cts-top`, `global-route-top` | the top flow, its clock tree and its global route |
| `make signoff-own`, `signoff-own-selftest` | the four-state reset check and its self-test |
| `make scan-flush`, `scan-flush-selftest` | the scan flush through every chain of the array (about 40 min in Icarus) and its self-test |
| `make ir-slots`, `ir-slots-selftest` | static IR drop per rail for the func peak and each shift slot, and its self-test |
| `make metrics-slice`, `metrics-selftest` | SLVT, hold buffers, utilization and skew of the final slice |
| `make formal` | the table handshake proof |
| `make signoff` | the sign-off command on both levels, then flat timing, the scan flush, the four-state check, IR per slot and the layout metrics |
| `make flat-timing`, `flat-timing-selftest` | flat timing of the whole array and its self-test |

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
