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
end toward the pins.

**Not signed off.** The design has been placed, not routed. The figures below come from the
runs named in the table. The bench and `slice_place_4` figures are from commit `0eab980`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| hit latency, request to response handshake | 13 cycles at most | 12 | bench `workload` |
| aligned read streams, four ports | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| streaming full-strobe writes | 1000 lines per 1,000 cycles | 1000 | bench `workload` |
| random lines | no limit | 659 | bench `workload` |
| slice setup slack after placement, slow corner | -47 ps at this stage, 0 at sign-off | -2.3 ps (ideal clocks) | `slice_place_4` |
| top setup slack after placement | -47 ps, 0 at sign-off | not yet placed | |
| slice cells | about 24,000 | 32,603 placed | `slice_place_4` |
| top cells | 14,000 required, 22,000 planned | 48,284 synthesized | `top_synth_1` |
| slice utilization | 54% | 52.9% | `slice_place_4` |
| static IR drop | 3% at 1.25 times load, 0.8% slice and 1.6% top | not measured | |
| SLVT share | 35% at most | 21.6% (slice, placed) | `slice_place_4` |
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
- All eleven bench runs pass on the RTL of both levels (`signoff run --only
  lock,design,bench`), and `signoff run --early` passes on both levels.

Open (also in `signoff/pending`):
- Mutants: the workload run fails on the RTL as Yosys reads it, in the slice's check-row
  write buffer, while it passes on the RTL as Verilator reads it. Gate-level simulation is
  expected to show the same fault.
- The top is not yet placed on the committed flow, and no level has a clock tree, routing,
  GDS or sign-off run. IR drop, skew, hold buffers, shift hold per slot, DRC and LVS are not
  measured.
- Both levels are over their planned size: the slice at 32,603 placed cells (8 pending
  entries, which the finding-4 case needs) and the top at 48,284 synthesized cells.
- The capture-mode timing of scan_en (captured on clk_slot4) is not run.
- Coverage is not yet run; the RTL is not frozen.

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
