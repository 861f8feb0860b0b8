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

![Placed layout: ring macros along the north edge, staging macros along the south edge, logic density between them](doc/images/navsari_dwp_placed.png)

The picture is the placed design of run P3 (commit `2f898cd`), drawn by
`flow/layout_image.tcl` with `LAYOUT_WIDTH=800`.

**Status: not signed off.** The design has been taken through placement.
Clock tree, routing, GDS and the whole sign-off have not been run yet, so
most targets below have no measured figure.

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4 and exit
criteria). Each figure names the commit and run that produced it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | bench workload run, `signoff --only bench`, commit `2841886` |
| Dropped rows on the workload | 0 | 0 | same run |
| Resolve lanes | 3 to 5 | 3 (nearest the 36,000-cell estimate) | runs/lane_count.rst |
| Cells | about 36,000 (ceiling 108,000) | 42,643 | `make synth`, commit `2f898cd` |
| Starting utilization | 46% | 46.00% (475,029 um2 cells, 2,276,308 um2 macros) | P3 floorplan check |
| Outline | 3:1 | 4,255.92 x 1,419.84 um die, 2.997:1 | P3 floorplan check |
| clk_core setup at ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +0.230 ns placed, ideal clocks | P3 |
| clk_pix, clk_reg setup | >= 0 | +10.776 ns, +19.902 ns placed | P3 |
| Hold at ff_n40C_1v95, 50 ps uncertainty | >= 0 | +0.080 ns placed, ideal clocks | P3 |
| Port budgets (req. 4) | as specified | in constraints/, early constraint check | CI |
| Static IR drop per rail | 3% | not run | |
| Hold buffers | < 8% of cell area | not run (no hold repair yet) | |
| Banned instances in the frozen design | counted | 0 | P3 |
| ECO change count | < 10% of placed instances | projected 0% from banned cells | P3 |
| DRC, LVS, antennas | clean | not run | |

## Open items

- Clock tree, routing, GDS and a whole sign-off run are the next work.
  The items that fail until then are listed in `signoff/pending`.
- The late kit update and its ECO have not been started.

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
| `make eqcheck-placed` | proof of the placed netlist against the RTL |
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
