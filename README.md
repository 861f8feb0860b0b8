# Navsari-DWP

Navsari-DWP is the ground-view dewarp engine of an automotive front-camera
SoC. It remaps the 1280x960 8-bit luma plane that the ISP streams at 30
frames/s into the 512x512 ground view used by lane and free-space detection.
Source rows are kept in a six-row ring of four SRAM macros, each ground cell
from the camera DMA is resolved by bilinear interpolation with 1/16-pixel
weights in three resolve lanes, and finished 16x8 tiles leave from four
staging macros on a 32-bit AXI4-Stream. The block is one flat level on
sky130hd at an 81 MHz core clock with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros.

![Routed layout: ring macros along the north edge, staging macros along the south edge, logic and its wiring between them](doc/images/navsari_dwp_routed.png)

The picture is the routed design of run R10 (flow of commit `c41ade4`, RTL
of commit `a3de9bc`), drawn by `flow/layout_image.tcl` with
`LAYOUT_VIEW=routing LAYOUT_WIDTH=800`. The congestion map of the same run
is `doc/images/navsari_dwp_congestion.png`.

**Status: not signed off.** RTL freeze is declared at the RTL of commit
`a3de9bc`, with the outline in `flow/config.mk`. The first whole sign-off
run on the routed GDS of R10 passed 29 checks, DRC and LVS included, and
failed only the record check, since `runs/signoff.csv` has not been written
yet (listed in `signoff/pending`). The run is recorded in
`runs/signoff_r10.rst`.

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4 and exit
criteria). Figures come from the whole sign-off run on R10
(`signoff run signoff/navsari_dwp.toml`, layout of R10, commit `30c4eb4`)
unless the source column names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | bench workload run |
| Dropped rows on the workload | 0 | 0 | bench workload run |
| Resolve lanes | 3 to 5 | 3, nearest the 36,000-cell estimate | runs/lane_count.rst |
| Cells | about 36,000 (size check 108,000) | 41,462 synthesized, 49,321 placed | R10 |
| Starting utilization | 46% | 46.00% (473,610 um2 cells, 2,276,308 um2 macros) | R10 floorplan |
| Outline | 3:1 | die 4,254.08 x 1,419.84 um, 6.040 mm2, 2.996:1 | R10 |
| Setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +0.998 ns (clk_core) | sign-off slack |
| Hold, func, ff_n40C_1v95, 50 ps uncertainty | >= 0 | +0.138 ns | sign-off slack |
| Setup and hold, shift mode | >= 0 | +16.677 ns, +0.138 ns | sign-off slack |
| Port budgets (req. 4) | as specified | met, skew at port registers 0.139 ns | sign-off sdc, clocks |
| Clock slew at registers, typical | <= 150 ps | 116.7 ps | sign-off clocks |
| Static IR drop per rail | 3% | 0.048% per rail | sign-off ir (estimate: typical-only SRAM model) |
| Power on the workload | reported | 161.8 mW | sign-off power (estimate) |
| Hold buffers | < 8% of cell area | 0.54% (621 buffers, 3,157 um2) | `make check-limits` on R10 |
| Banned instances in the frozen design | counted | 63 drive-1 AOI/OAI from repair, no delay cells | `make check-limits` on R10 |
| Projected ECO change count | < 10% of placed instances | 0.13% | `make check-limits` on R10 |
| Router DRC, antennas | clean | 0, clean | sign-off routing, antenna |
| DRC (KLayout deck), LVS | clean | DRC 3 of 3 passed (density not checked), LVS 10 of 10 passed | sign-off drc, lvs |
| Scan shift through every chain | all chains | 8 chains, 9,106 flops, 0 errors | `make check-scan` on R10 |
| No unknown control output after reset | none | none, each domain alone | `make check-xreset` |

## Open items

- The record check fails until a whole run with `--record` writes
  `runs/signoff.csv`.
- Global routing leaves 74 tracks of overflow against the capacity that the
  layer adjustments leave, with no edge short of physical tracks; detailed
  routing is clean (runs/clock_and_route.rst).
- The late kit update and its ECO have not been started.
- tile_tready reaches the output hold enable and the drain FIFO pop before
  a flop, as a registered AXI4-Stream master needs; its budget is met.
- A register reset held across a frame start for more than about 1 us
  overflows the pixel FIFO, because the configuration copy waits for the
  register side (Ports and Registers, section 13).
- The rtl check proves all but 72 of 28,111 compare points (the lanes'
  results), which rest on 20,000 random cycles.
- Two mutants survive; neither changes anything at the ports
  (runs/signoff_r10.rst).

## Building and testing

The continuous-integration test command is `make ci` (called by `.ci/run`
after it installs what it uses). It runs the reference model's self-test,
checks that the bench cases equal a fresh run of their generator, runs the
sign-off command's lock, design, bench, coverage and mutant checks,
synthesizes, places with the floorplan and scan check
(`scripts/check_floorplan.py`), proves the placed netlist equal to the RTL,
and runs the sign-off command's early constraint and tap check on the placed
DEF.

| Command | What it does |
|---|---|
| `make ci` | the tests above |
| `make synth` | synthesis to `build/synth/navsari_dwp.v` |
| `make place` | floorplan, scan, global and detailed placement to `build/pnr/` |
| `make equiv-placed` | proof of the placed netlist against the RTL |
| `make pnr-final` | clock tree, routing, fill and GDS, each stage rerun only when it changed |
| `make signoff` | layout to GDS, the whole sign-off run and the own checks |
| `make check-own` | scan shift, known outputs after reset, layout limits |
| `make pnr-image` | picture of the placed design |

`build/` is a scratch folder and may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff` (configuration in
`signoff/navsari_dwp.toml`, which includes the specification's locked
limits) and the tools named in `tools/README.rst`, which also says which tool
runs each step. OpenROAD-flow-scripts, OpenROAD, OpenSTA, Verilator, Python 3
with pytest, and the sky130A kit under `$PDK_ROOT` are used where they lie.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something
- `model/README.rst`: reference model, geometry, throughput model and cases
