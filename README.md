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

The slice after detailed placement (run `slice_place_2`): tags and the check and data macros
in mirrored pairs along the south edge, control at the west end toward the pins.

**Not signed off.** The design has been placed, not routed. The figures below come from the
runs named in the table, on commit `FIGURES_COMMIT`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | no limit | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| slice setup slack after placement, slow corner | -47 ps (issue target), 0 at sign-off | -261 ps | `slice_place_2` |
| top setup slack after placement | -47 ps, 0 at sign-off | not yet placed | |
| slice cells | about 24,000 | 31,156 synthesized, 34,707 placed | `slice_synth_1`, `slice_place_2` |
| top cells | 14,000 required, 22,000 planned | 48,284 synthesized | `top_synth_1` |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | not measured | |
| SLVT share | 35% at most | 27.4% (slice, placed) | `slice_place_2` |
| hold buffers | 10% slice, 8% top cell area | not measured | |
| clock skew | 100 ps | not measured (no tree yet) | |
| hold in shift at each slot | met | not measured | |

## Status

Closed:
- Specification, interface, design review table and integration notes in `doc/`.
- Murphi models of the message protocol and the slice pipeline (`make model`, outside CI).
- Full RTL of both levels; own SRAM models; SEC-DED units with their own tests (`make unit`).
- The self-checking top-level bench and its reference model, eleven runs.
- SBY proof of the table handshake (`formal/`).
- Constraints by mode, the flow through detailed placement of the slice, scan swap and stitch
  into eight chains, the floorplan check, the scan shift simulation.

Open (also in `signoff/pending`):
- OPEN_LIST

## Building and testing

The project needs these tools on PATH: `signoff` (the sign-off command), OpenROAD-flow-scripts
at `$FLOW_HOME` with its asap7 platform, `openroad`, `yosys` (with `read_slang`), `verilator`,
`iverilog`, `sby` with `yosys-abc` and `z3`, and `rumur` for `make model`. Put `build/` where
there is room; every result is rebuilt from the committed files.

The test command is `make ci`, which `.ci/run` calls. It runs the bench on both levels
through `signoff run --only lock,design,bench`, the unit tests, the slice flow through scan
stitching with its placement checks, `signoff run --early` on both levels and the floorplan
check.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make unit` | ECC and SRAM model tests |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make synth-slice`, `gpl-slice`, `place-slice`, `views-slice` | the slice flow, stage by stage |
| `make synth-top`, `place-top` | the top flow |
| `make formal` | the table handshake proof |

Runs are recorded in [runs/runs.csv](runs/runs.csv) with a note for each run that decided
something.
