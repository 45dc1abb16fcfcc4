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

The slice after detailed placement (run 9 of `slice_route_3`, drawn by `make picture-slice`):
the tags at the west end with their 36 um channel, then the check bits and the data ways in
mirrored pairs along the south edge, control over the tags toward the pins. The top's global
placement with its lane regions is in [runs/top_place.png](runs/top_place.png).

**Not signed off.** Both levels are placed, neither is routed in detail. The figures below
come from the runs named in the table; each run's record names its commit or working tree.
The README was last brought up to date at commit `d2136bf` and the commit that carries
this text.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| bench line and branch coverage | 90% | 100% lines and branches on both levels, three unreachable arms excluded | `signoff run --only coverage`, commit `0670df5` RTL |
| mutants caught, all modules | 26 of 30 | 27 (top), 25 (slice) | `signoff run --only mutants`, commit `d2136bf` |
| mutants caught, control logic | 14 of 20 | 18 (top), 17 (slice) | `signoff run --only mutants`, commit `d2136bf` |
| control outputs known after every reset | no X | none unknown | `make signoff-own` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | +3.1 ps (ideal clocks) | `slice_route_3` (run 10) |
| slice setup and hold after the clock tree | 0 | -6.4 ps setup, +25.6 ps (SS) and +9.9 ps (FF) hold, placement parasitics | `slice_route_3` (run 10) |
| slice global route overflow | 0 | 2,226 (legalized slice, before the tree) | `slice_route_3` (run 10) |
| top setup slack after placement | -47 ps, 0 at sign-off | -376.3 ps at global placement, not legalized | `top_place_5` |
| top global route overflow | 0 | 601,179 (396,052 on M6) | `top_grt_1` |
| slice cells | about 24,000 | 33,359 placed, 38,919 after the tree | `slice_route_3` (run 10) |
| top cells | 14,000 required, 22,000 planned | 48,284 synthesized | `top_synth_1` |
| slice utilization | 54% | 51.8% (353.9 x 117.2 um) | `slice_route_3` (run 10) |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | slice 1.34% func and 0.91% shift at 1.25 times load on the placed slice (stated activity); the top not measured on a current database | `make ir-slots` on placed databases |
| SLVT share | 35% at most | 22.7% (slice, placed), 19.8% (slice, tree) | `slice_route_3` (run 10) |
| hold buffers | 10% slice, 8% top cell area | not measured: the metrics script reads the final database, which no run has reached | |
| clock skew | 100 ps | 88 ps register clock arrival spread in a trial tree of the slice (split gates, SS, placement parasitics); not measured across the hierarchy | `slice_route_3` |
| hold in shift at each slot | met | not measured | |

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Murphi models of the message protocol and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels; own SRAM models; SEC-DED units with their own tests (`make unit`).
- The self-checking top-level bench and its reference model, twelve runs, all passing on
  both levels (`signoff run --only lock,design,bench`), with full line and branch coverage
  at commit `0670df5`.
- Mutants at the top: 27 of 30 and 18 of 20 in control logic.
- SBY proof of the table handshake (`formal/`).
- Constraints by mode, the flow through detailed placement of the slice, scan swap and stitch
  into eight chains, the floorplan check, the scan shift simulation, and `signoff run
  --early` on both levels.
- The slice's read chain, tag channel and clock tree (`slice_route_3`): the pair selects and
  chain joins are kept modules, the joins sit north of the row, clock gates are split into
  clones of 16 registers, and the tree stage meets hold and comes within 6.4 ps of setup
  with placement parasitics.
- The top's reset chain (one stage per channel), one register copy per lane and the
  registered install responses (`top_place_3` to `top_place_5`).
- Own checks, each with a self-test that sees it fail on a bad input: the four-state reset
  check in Icarus (`make signoff-own`), the layout metrics script, the scan flush through
  every chain of the array (`make scan-flush`, 8 of 8 on the placed databases) and the IR
  drop per shift slot (`make ir-slots`).

Open (also in `signoff/pending`):
- Mutants at the slice: 25 of 30 against 26. The survivors are listed in
  doc/verification.rst with the reasoning on each.
- The top does not meet -47 ps: -376.3 ps after repair at global placement, and its
  legalization does not finish within its limit. The worst paths are the unregistered AXI
  write address, the buffer's slot state from `m_axi_bid` and the ports' ready logic.
- Routing: the slice's global route of its legalized placement still overflows 2,226 at the
  first data pair's channel and the east end of the row (run 10 of `slice_route_3`). The top's M6 over `u_slice0` overflows as the design review predicted (601,179 in
  `top_grt_1`). No level has a detailed route, GDS, views from a routed slice or a full
  sign-off run, so sign-off slack, IR drop, DRC, LVS and shift hold per slot are open.
- The data SRAM clock pins arrive 20 to 74 ps after the registers' median, not 50 ps ahead,
  and the tree stage ends 6.4 ps short of setup (run 10).
- IR drop on placed databases: the slice misses its func share (1.34% at 1.25 times load
  against 1.0%); the top has no current database to measure.
- Both levels are over their planned size: the slice at 33,359 placed cells (8 pending
  entries, which the finding-4 case needs) and the top at 48,284 synthesized cells.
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
| `make synth-top`, `place-top`, `grt-top` | the top flow and its first global route |
| `make signoff-own`, `signoff-own-selftest` | the four-state reset check and its self-test |
| `make scan-flush`, `scan-flush-selftest` | the scan flush through every chain of the array (about 40 min in Icarus) and its self-test |
| `make ir-slots`, `ir-slots-selftest` | static IR drop per rail for the func peak and each shift slot, and its self-test |
| `make metrics-slice`, `metrics-selftest` | SLVT, hold buffers, utilization and skew of the final slice |
| `make formal` | the table handshake proof |

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
