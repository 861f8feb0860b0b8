# Navsari-DWP

Navsari-DWP is the ground-view dewarp engine of an automotive front-camera
SoC. It remaps the 1280x960 8-bit luma plane that the ISP streams at 30
frames/s into the 512x512 ground view used by lane and free-space detection.
Source rows are kept in a six-row ring of four SRAM macros, each ground cell
from the camera DMA is resolved by bilinear interpolation with 1/16-pixel
weights in three resolve lanes, and finished 16x8 tiles leave from four
staging macros on a 32-bit AXI4-Stream. The block is one flat level on
sky130hd at an 81 MHz core clock with eight sky130_sram_2kbyte_1rw1r_32x512_8
macros. A late kit update (banned cells, met1 to met3 capacitance +12%) is
taken by ECO on the frozen routed database.

![Routed layout: ring macros along the north edge, staging macros along the south edge, logic and its wiring between them](doc/images/navsari_dwp_routed.png)

The picture is the routed frozen design of run R11 (commit `3c51680`),
drawn by `flow/layout_image.tcl` with `LAYOUT_VIEW=routing LAYOUT_WIDTH=800`.
Its global-route congestion map is `doc/images/navsari_dwp_congestion.png`.

**Release 1.0.1, signed off, at commit `41b058b`.** From a fresh clone of
that commit with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
synthesized, built the frozen design (run R11) and its kit-update ECO (run
E6), and gave SIGNOFF PASS on both with the release bars. The own checks
and `make handoff handoff-check` (70 of 70) passed in the same clone
(Release Runs). Both layouts came out equal to R11 and E6, so the figures
below, from the runs on commit `3c51680` (frozen) and commit `5c56395`
(ECO), stand for 1.0.1. `signoff/pending` is empty.

Release 1.0.1 changes no RTL and no layout. Against 1.0 it builds every
target from an empty build folder, states the five register-reset outcomes
that Ports and Registers left open and checks each in the rst_reg run,
shares the common sign-off settings in one included file, hands off a LEF
abstract of 212 kB in place of 22 MB, states in the integration notes which
view serves which job, and records the traces of the port-register
skew and of the ECO timer's pessimism (Port-Register Skew of clk_core, ECO
Timing Against Sign-off).

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4, 8 and
exit criteria). Frozen figures come from the whole sign-off run of R11
(Closure Sign-off), ECO figures from that of E6 on the updated extraction
rules and technology LEF (Kit Update ECO Runs), unless the source names
another run. Power and IR drop rest on the SRAM's typical-only model and
are estimates.

| Target | Limit | Frozen (R11) | ECO (E6) | Source |
|---|---|---|---|---|
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | same RTL | bench workload run |
| Dropped rows on the workload | 0 | 0 | same RTL | bench workload run |
| Resolve lanes | 3 to 5 | 3 | 3 | Choice of the lane count |
| Cells | about 36,000 | 41,411 synthesized, 48,855 placed | 48,904 placed | sign-off size, placement |
| Starting utilization, outline | 46%, die at most 6,040,113 um2 | 45.98%, die 4,254.08 x 1,419.84 um (6,040,113 um2) | same outline | `make check-limits`, sign-off goals |
| Setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +0.965 ns | +0.643 ns | sign-off slack |
| Hold, func, ff_n40C_1v95 (ss, tt) | >= 0 | +0.134 ns (+0.551, +0.264) | +0.146 ns (+0.549, +0.271) | sign-off slack |
| Setup and hold, shift, ss / ff | >= 0 | +16.780 ns / +0.134 ns | +16.764 ns / +0.146 ns | sign-off slack |
| Port budgets, skew at port registers | as specified | met, 0.370 ns | met, 0.399 ns | sign-off sdc, clocks |
| Clock slew at registers, typical | <= 150 ps | 113.9 ps | 118.4 ps | sign-off clocks |
| Static IR drop per rail at ss, fed at the met5 strap ends | 3% | VDD 0.41% (6.50 mV), VSS 0.41% (6.58 mV) | VDD 0.41% (6.55 mV), VSS 0.41% (6.64 mV) | sign-off ir (estimate) |
| Power on the workload, ss_100C_1v60 | reported | 150.7 mW | 151.6 mW | sign-off power (estimate) |
| Hold buffers | < 8% of cell area | 0.52% (621) | 0.55% (667) | `make check-limits`, `make check-eco` |
| Banned instances | 0 after the ECO | 95 drive-1 AOI/OAI, no delay cells | 0 | `make check-limits`, `make check-eco` |
| Instances changed by the ECO | < 10% of placed | | 0.29% by the own check (49 added, 95 resized, 53 of them moved); 0.40% by the sign-off goal, which counts a moved resized cell twice | `make check-eco`, sign-off frozen and goals |
| Macros, pins, outline moved by the ECO | none | | none | sign-off frozen, `make check-eco` |
| Router DRC, antennas | clean | 0, clean | 0, clean | sign-off routing, antenna |
| DRC (KLayout deck), LVS | clean | 3 of 3, 10 of 10 (density not checked) | 3 of 3, 10 of 10 (density not checked) | sign-off drc, lvs |
| Scan shift through every chain | all chains | 8 chains, 9,108 flops, 0 wrong | 8 chains, 0 wrong | `make check-scan`, `make check-eco` |
| No unknown control output after reset | none | none, each domain alone | same RTL | `make check-xreset` |

## Known weaknesses

- Global routing leaves 37 tracks of overflow against the capacity that the
  layer adjustments leave, on the slot CAM's tag nets (0.8% of the die
  above 100%). Of three different placement fixes, padding the CAM's logic
  brought it from 64 to 37 and the other two did not help; the detailed
  route is clean (Global-Route Overflow at the Slot CAM).
- The port-register skew is 0.370 ns (R11) and 0.399 ns (E6), against
  0.139 ns in R10, within the sign-off bound for a design with macros. The
  balance step after the tree builder left the two die-edge leaf trees,
  which hold ten clk_core scan-chain ends, undelayed. The fix (chain ends on
  the port tap, balance against the mean of all registers) needs a new clock
  tree and was not run (Port-Register Skew of clk_core).
- The design keeps the cells' 1.5 ns transition limit. A derived 1.0 ns
  limit cost 7.8% more cells with no setup gain (Slew Limit).
- tile_tready reaches the output hold enable and the drain FIFO pop before
  a flop, as a registered AXI4-Stream master needs; its budget is met.
- The rtl check proves all but 72 of 28,117 compare points (the lanes'
  results), which rest on 20,000 random cycles.
- Three mutants survive. Two change nothing at the ports. The third
  (`snapshot_capture` stuck at 1) changes a counter read only within the
  window that Ports and Registers leaves free, so no check at the ports can
  catch it, and the real hardware risk it stands for (a counter read torn
  across the crossing) is not simulated.
- The ECO's own timer reads setup at ss 200 ps lower than the sign-off
  command on E6. The ECO takes the kit update once; its extraction reads
  6.5% more capacitance than the sign-off extractor on both rule sets,
  mostly at the vias, so its repair margins rest on the lower figure (ECO
  Timing Against Sign-off).
- The ECO's branch that would replace a delay cell by a buffer never ran,
  since the frozen design holds no delay cell.
- The hand-off constraints give each port delay against a register clock
  pin inside the block, so they serve timing of the block's own netlist.
  The parent times the block from its Liberty models, whose arcs include
  the clock insertion delay (integration notes, Use of the Views).
- The LEF abstract closes met1 to met4 over the whole die and met5 around
  its straps, so the parent routes nothing over the block.
- The rst_reg checks of the register-reset bounds run at one phase of
  clk_pix against clk_core, and the simulation has no metastability, so the
  bands where either outcome is allowed are reached through clock phase
  alone.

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
| `make pnr-final` | clock tree, routing, fill and GDS |
| `make kit-update` | the late kit update from the installed kit, into `build/kit/` |
| `make eco` | the ECO on the frozen routed database, to `build/eco/` |
| `make handoff` | hand-off views of both databases, into `build/handoff/` |
| `make signoff` | both databases to GDS, the whole sign-off run and the own checks on each |
| `make check-own`, `make check-eco` | own checks of the frozen design and of the ECO |

Every stage is redone when the content of its inputs changes, not their
dates, and every target builds from an empty `build/`, through synthesis.
`build/` is a scratch folder and may be a link to a cache folder.

## Release procedure

A release is judged from a fresh clone with an empty build folder, never
over a kept cache, so that every result is rebuilt from committed files:

```
git clone REPOSITORY navsari_dwp && cd navsari_dwp
mkdir build                      # or a link to an empty folder
make signoff SIGNOFF_ARGS=--release
make handoff handoff-check
```

`make signoff` synthesizes, builds the frozen layout to GDS and the ECO on
it, and runs the sign-off command and the own checks on each. With
`--release` every check runs with the release bars: nothing may be open,
and the main figures must lie within 2% of `runs/signoff.csv`. After a
change that moves those figures, `make signoff SIGNOFF_ARGS=--record`
renews the file first (the two options can't be combined). Each part runs
at a pinned thread count, so its results repeat exactly. The times below
are those of the release run of 1.0.1 (Release Runs).

| Part | Threads | Time |
|---|---|---|
| Synthesis | 4 | 21 s |
| Frozen layout to GDS, and its routed netlist | 8 | 3.4 min |
| Sign-off of the frozen design (DRC 60.5 min of it) | 8 | 60.6 min |
| Own checks of the frozen design | 4 | 19 s |
| Kit update, ECO, its GDS, netlist and timing | 4 | 3.5 min |
| Sign-off of the ECO (DRC 62.2 min of it) | 8 | 62.3 min |
| Own checks of the ECO | 4 | under 1 min |
| `make signoff` in all | | 131.6 min |
| `make handoff` | 4 | 4.9 min |
| `make handoff-check` | 1 | 21 s |

## Tools

The project needs the installed sign-off command `signoff` (configurations
`signoff/navsari_dwp.toml` for the frozen design and
`signoff/navsari_dwp_eco.toml` for the ECO, both including
`signoff/navsari_dwp_common.toml`, which holds their common settings and
includes the specification's locked limits) and the tools named in `tools/README.rst`,
which also says which tool runs each step. OpenROAD-flow-scripts, OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 with pytest, and the sky130A kit under
`$PDK_ROOT` are used where they lie.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and the late kit update
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: integration notes and the hand-off views
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something
- `model/README.rst`: reference model, geometry, throughput model and cases
