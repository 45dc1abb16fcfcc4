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

The slice after detailed placement (run `slice_place_4`, drawn by `make picture-slice`): tags
and the check and data macros in mirrored pairs along the south edge, control at the west
end toward the pins. The top's global placement with its lane regions is in
[runs/top_place.png](runs/top_place.png).

**Not signed off.** Both levels are placed, neither is routed. The figures below come from
the runs named in the table, on commit `b32006f` unless the run's record says otherwise
(`top_place_2`, `top_grt_1` and `slice_route_2` ran on the netlists of `0eab980`, whose
logic differs only in the store merge of the slice and the AHB reset hold of the top).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| bench line and branch coverage | 90% | 100% lines and branches on both levels, three unreachable arms excluded | `signoff run --only coverage`, commit `0670df5` RTL |
| mutants caught, all modules | 26 of 30 | 22 (top), 22 (slice) | `signoff run --only mutants` |
| mutants caught, control logic | 14 of 20 | 16 (top), 16 (slice) | `signoff run --only mutants` |
| control outputs known after every reset | no X | none unknown | `make signoff-own` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | -1.6 ps (ideal clocks) | `slice_place_5` |
| slice setup and hold after the clock tree | 0 | -62.0 ps setup, -80.8 ps hold | `slice_route_2` |
| slice global route overflow | 0 | 28,874 | `slice_route_2` |
| top setup slack after placement | -47 ps, 0 at sign-off | -1,393.6 ps at global placement | `top_place_2` |
| top global route overflow | 0 | 601,179 (396,052 on M6) | `top_grt_1` |
| slice cells | about 24,000 | 32,774 placed | `slice_place_5` |
| top cells | 14,000 required, 22,000 planned | 48,284 synthesized | `top_synth_1` |
| slice utilization | 54% | 52.9% | `slice_place_5` |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | not measured | |
| SLVT share | 35% at most | 22.1% (slice, placed), 19.4% (slice, tree) | `slice_place_5`, `slice_route_2` |
| hold buffers | 10% slice, 8% top cell area | 3,909 in the slice when repair stopped at its cap, hold unmet | `slice_route_2` |
| clock skew | 100 ps | 364 ps (slice registers) | `slice_route_2` |
| hold in shift at each slot | met | not measured | |

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Murphi models of the message protocol and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels; own SRAM models; SEC-DED units with their own tests (`make unit`).
- The self-checking top-level bench and its reference model, eleven runs, all passing on
  both levels (`signoff run --only lock,design,bench`), with full line and branch coverage.
- The mutants check runs in CI on both levels. It could not start before, because the
  slice's store merge was read differently once Yosys had written it out.
- SBY proof of the table handshake (`formal/`).
- Constraints by mode, the flow through detailed placement of the slice, scan swap and stitch
  into eight chains, the floorplan check, the scan shift simulation, and `signoff run
  --early` on both levels.
- The AHB-Lite port holds `ahb_hreadyout` low through its synchronized reset, so it never
  takes a transfer in reset and no reset synchronizer stage feeds logic.
- Own checks: the four-state reset check in Icarus (`make signoff-own`) and the layout
  metrics script (`scripts/layout_metrics.tcl`), each with a self-test in CI that sees it
  fail on a bad input.

Open (also in `signoff/pending`):
- Mutants: 22 of 30 caught on each level against 26. The survivors are listed in
  doc/verification.rst.
- The top does not meet -47 ps. With lane regions its worst paths need RTL changes: a reset
  stage in each channel, one register copy per lane where synthesis merged them, and a
  register between the response routing and the buffer's slot state. Its legalization with
  the regions did not finish.
- Routing: the slice's macro row leaves no horizontal tracks (28,874 overflow), and the top's
  M6 over `u_slice0` overflows as the design review predicted. The slice's clock gates give
  364 ps of skew, hold repair runs out of buffers, and the SRAM clock pins are not yet 50 ps
  early. No level has a detailed route, GDS, views from a routed slice or a full sign-off run.
- Both levels are over their planned size: the slice at 32,774 placed cells (8 pending
  entries, which the finding-4 case needs) and the top at 48,284 synthesized cells.
- The capture-mode timing of scan_en (captured on clk_slot4) is not run.
- The reference model copies an invalid shadow entry into the active table at a cache reset,
  where the interface specification gives the class's reset value. The reset run checks that
  case against its own copy of the table, not the model's.
- Not yet built: flat timing of the array, the scan shift simulation of every chain of the
  array, IR drop per slot, and gate-level simulation. The RTL is not frozen.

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
| `make synth-top`, `place-top`, `grt-top` | the top flow and its first global route |
| `make signoff-own`, `signoff-own-selftest` | the four-state reset check and its self-test |
| `make metrics-slice`, `metrics-selftest` | SLVT, hold buffers, utilization and skew of the final slice |
| `make formal` | the table handshake proof |

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
