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

The slice after detailed placement (run 13 of `slice_route_4`, drawn by `make picture-slice`):
the port logic in the west column (24 um in this run, 18 um in the flow now), the tags with
their channel (36 um, now 33 um), then the check
bits and the data ways in mirrored pairs along the south edge, control over the tags, and
the data array's logic in the strip along the north edge. The legalized top with its lane
regions is in [runs/top_place.png](runs/top_place.png) (`top_place_8`).

**Not signed off.** Both levels are placed and legalized, the slice has its clock tree,
and neither level is routed in detail. The figures below come from the runs named in the
table; each run's record names its commit or working tree. The README was last brought up
to date at the commit that carries this text.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| bench line and branch coverage | 90% | 100% lines and branches on both levels, three unreachable arms excluded | `signoff run --only coverage`, commit `0670df5` RTL |
| mutants caught, all modules | 26 of 30 | 27 (top), 26 (slice) | `signoff run --only mutants`, clean-clone CI runs on commits `47ce378` and `1f6e946` |
| mutants caught, control logic | 14 of 20 | 18 (top), 17 (slice) | `signoff run --only mutants`, clean-clone CI runs on commits `47ce378` and `1f6e946` |
| control outputs known after every reset | no X | none unknown | `make signoff-own` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | -0.8 ps (ideal clocks) | `slice_route_4` (run 15) |
| slice setup and hold after the clock tree | 0 | -13.9 ps setup, +22.9 ps (SS) and +14.8 ps (FF) hold, placement parasitics | `slice_route_4` (run 15) |
| slice global route overflow | 0 | 102 after 50 iterations (run 15); 0 with the wider column of run 14, whose nets ran two to four and a half times their half perimeter (-834.3 ps setup on its parasitics) | `slice_route_4` (runs 14 and 15) |
| top setup slack after placement | -47 ps, 0 at sign-off | -137.3 ps (TNS -1.5 ns, 66 endpoints), legalized, after two setup repair passes | `top_place_8` |
| top global route overflow | 0 | 601,179 (396,052 on M6) | `top_grt_1` |
| slice cells | about 24,000 | 33,420 placed and 39,705 after the tree (run 13), 38,913 after the tree (run 15) | `slice_route_4` |
| top cells | 14,000 required, 22,000 planned | 49,903 synthesized (`top_place_7`), 67,766 after setup repair | `top_place_8` |
| slice utilization | 54% | 51.4% (356.9 x 117.2 um) | floorplan check, clean-clone CI run on `47ce378` |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | slice 0.76% func and 0.43% shift at 1.25 times load, on the tree database of run 13 with the new grid (stated activity, placement); 1.34% func on the old grid, placed; the top not measured on a current database | `make ir-slots` on `slice_route_4` run 13 |
| SLVT share | 35% at most | 22.7% (slice, placed), 19.7% (slice, tree), 23.0% (top, placed) | `slice_route_4` (run 13), `top_place_8` |
| hold buffers | 10% slice, 8% top cell area | not measured: the metrics script reads the final database, which no run has reached | |
| clock skew | 100 ps | 88 ps register clock arrival spread in a trial tree of the slice (split gates, SS, placement parasitics); not measured across the hierarchy | `slice_route_3` |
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
- The slice's read chain, fences and west column (`slice_route_3`, `slice_route_4`): the
  pair selects and chain joins are kept modules, the data array's logic and the repair
  buffers of its nets stay in the strip north of the row, and the port logic has an 18 um
  column. The clock gates are split into clones of 16 registers, the SRAM clocks and the
  input registers' gates are hung early on the tree, and the tree stage meets hold and
  comes within 8.8 ps of setup with placement parasitics.
- The top's reset chain, one register copy per lane, port queues with their own copy of the
  arbitration, a registered memory port, and a legalization that finishes in 4 minutes
  (`top_place_3` to `top_place_8`).
- Own checks, each with a self-test that sees it fail on a bad input: the four-state reset
  check in Icarus (`make signoff-own`), the layout metrics script, the scan flush through
  every chain of the array (`make scan-flush`, 8 of 8 on the placed databases) and the IR
  drop per shift slot (`make ir-slots`).

Open (also in `signoff/pending`):
- The top does not meet -47 ps: -137.3 ps after two setup repair passes on the legalized
  top (`top_place_8`, 66 endpoints). All that fails beyond -47 ps is the configuration
  bundle from the class table to lanes 2 and 3, about 730 um of wire in one cycle.
- Routing: with 10% of M5 held back, the slice's global route converged with no overflow
  (run 14 of `slice_route_4`, on the 24 um column that the utilization band no longer
  allows), but its nets ran two to four and a half times their half perimeter, and timing on
  its parasitics read -834.3 ps setup and -302.6 ps hold, so no detailed route was run. The
  detoured nets, clock leaves among them, join logic in the west column with logic in the
  tag channel, and no horizontal track crosses the tag macro between them. The slice with
  the committed 18 um column (run 15) ends its global route with 102 overflow at the mouth
  of the tag channel, where those nets turn. The top
  has no tree or route since `top_grt_1` (601,179 overflow, 396,052 on M6 over the slices).
  No level has a detailed route, GDS, views from a routed slice or a full sign-off run, so
  sign-off slack, IR drop, DRC, LVS and shift hold per slot are open.
- IR drop: on the tree database of run 13, with the grid fix of `slice_route_4`, the slice
  meets its shares (0.76% func and 0.43% shift at 1.25 times load against 1.0%, stated
  activity, placement). No routed database has been measured, and the top has no current
  database to measure.
- Both levels are over their planned size: the slice at 33,420 placed cells (8 pending
  entries, which the finding-4 case needs) and the top at 49,903 synthesized cells.
- The capture-mode timing of scan_en (captured on clk_slot4) is not run.
- The reference model copies an invalid shadow entry into the active table at a cache reset,
  where the interface specification gives the class's reset value. The reset run checks that
  case against its own copy of the table, not the model's.
- Not yet built: flat timing of the array and gate-level simulation. The RTL is not frozen.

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

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
