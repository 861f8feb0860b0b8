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

The picture is the routed frozen layout of run R15, with its spare-cell
pool, drawn by `flow/layout_image.tcl` with `LAYOUT_VIEW=routing
LAYOUT_WIDTH=800`. Its global-route congestion map is
`doc/images/navsari_dwp_congestion.png`.

**Release 1.4 is the signed-off release, at commit `7aa3c87`, on the
frozen layout R15 and its kit-update ECO E9.**Both layouts were signed off
from a fresh clone of `b937752` with an empty build folder and HOME and
`SIGNOFF_ARGS=--record`: SIGNOFF PASS on R15 (29 passed) and on E9 (30
passed), with their own checks and the hand-off check (70 of 70). E9, the
released database, was then judged from a fresh clone of `7aa3c87` with the
release bars: SIGNOFF PASS navsari_dwp-eco, 31 passed, and its own checks
passed (Release Runs, Release 1.4). R15 was not run again with the release
bars.

Release 1.4 is a new layout. Its RTL holds register-map revisions 2 and 3
(ID 0x44575003, Ports and Registers, sections 16 and 17) and mends five
faults that simulation of release 1.3 at its ports found (Design Review,
RT-1 to RT-5 and FO-1):

- A stale entry of the slot free list no longer cancels the allocation of
  the only free slot, which lost a tile and then held the issue stage for
  ever.
- A ring row's release holds until its slot takes a new row, so padding
  cells, gaps in the cell stream or a marker at the head of the issue
  window no longer drop rows still to be read.
- Rows take the ring's slots in turn across frame starts (the
  Specification, section 3.1), so row 0 of a frame replaces the oldest row
  and the four row periods of backlog hold across a frame boundary for any
  SRC_HEIGHT.
- A frame start within 64 core cycles of the last configuration copy, or
  while the register side is in reset, keeps the last copy (Ports and
  Registers, section 8), so frames of a few clk_pix cycles back to back no
  longer overflow the pixel FIFO.
- A core reset can no longer tear a counter read, and the SRAM address and
  mask pins are held to 0.5 ns by the layout and the kit update's ECO.

The bench run faults holds the first four with 13 sequences: it fails on
the RTL of release 1.3 and passes on that of 1.4. The register map is
unchanged. An independent review of the fixes found one more fault and six
smaller items (RM-1 to RM-7), which are mended or listed below.

Release 1.3, at commit `3aea6db`, is the previous release, signed off on
the second metal-only ECO M2 of release 1.2's layouts. The metal-only ECOs
M1 and M2 and what builds them (`eco/rev2/`, `eco/rev3/`,
`eco/metal_eco.tcl`, `tools/metal.mk`, `tools/rev3.mk`,
`signoff/navsari_dwp_metal.toml`, `signoff/navsari_dwp_rev3.toml` and
`tests/cases/metal_eco/`) stay in the tree outside the build and CI and run
from a checkout of that commit, since their patches fit only its RTL. So
does the proof of release 1.1's clock gates against the RTL of release
1.0.1 (`tools/gating_equiv.mk`), which the changed function of 1.4 ends.
Releases 1.2 (`677a8f5`), 1.1 (`58fbda1`) and 1.0.1 (`41b058b`) are each
built by their own checkout.

The frozen layout carries 89 clusters of 22 spare cells (inverters,
buffers, two- and three-input gates, AOI/OAI, a mux and two flops, all of
drive 2), 1,958 spares and 89 tie cells, 18,151 um2 or 4.2% of the
synthesized cell area, placed after detailed placement by logic density
with every input tied low and none among the slot CAM's congested
registers (Specification, section 15). E9 keeps every spare.

![Spare pool on E9's routed layout: the 89 clusters, none taken](doc/images/navsari_dwp_spares.png)

The spare-pool picture is drawn from E9's routed DEF by
`flow/spare_image.py` (`make spares-image`).

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4, 8 and
exit criteria), with the power goals, the port-register skew, the
global-route overflow and the floorplan that release 1.1 added, and the
spare-cell pool and ECO targets of release 1.2. The figures of R15 and E9
come from the sign-off runs of the fresh clones above, their overflow from the working checkout, and
those of M2 from the release run of 1.3 on commit `3aea6db` (Release Runs;
Release 1.4 Fault Fixes and the R15 and E9 Runs). Setup, hold, power and
IR drop rest on the SRAM's typical-only model and are estimates.

| Target | Limit | 1.4 frozen (R15) | 1.4 kit update (E9) | 1.3 second metal ECO (M2) | Source |
|---|---|---|---|---|---|
| Power on the workload, ss_100C_1v60 | at most 135.6 mW frozen, 136.4 mW for the ECO | 103.9 mW | 104.6 mW | 105.7 mW | sign-off power and goals (estimate) |
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | same RTL | 2.545, 0.848 | bench workload run |
| Dropped rows on the workload | 0 | 0 | same RTL | 0 | bench workload run |
| Resolve lanes | 3 to 5 | 3 | 3 | 3 | Choice of the lane count |
| Cells | about 36,000 | 38,716 synthesized, 50,328 placed | 50,453 placed | 38,681 synthesized, 50,742 placed | sign-off size, placement |
| Starting utilization, outline | 46%, die at most 6,040,113 um2 | 45.36%, die 4,254.08 x 1,419.84 um | same outline | 45.52%, same die | `make check-limits`, sign-off goals |
| Setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +1.713 ns (estimate) | +1.353 ns (estimate) | +0.579 ns | sign-off slack |
| Hold, func, ff_n40C_1v95 (ss, tt) | >= 0 | +0.099 ns (+0.297, +0.163) (estimate) | +0.137 ns (+0.410, +0.225) (estimate) | +0.128 ns (+0.367, +0.216) | sign-off slack |
| Setup and hold, shift, ss / ff | >= 0 | +16.964 / +0.099 ns | +16.988 / +0.137 ns | +16.883 / +0.128 ns | sign-off slack |
| Port budgets; port-register skew of clk_core, ss | as specified; at most 0.370 ns (3% of the period) | met; 0.167 ns (tt 0.100, ff 0.067) | met; 0.193 ns (tt 0.114, ff 0.080) | met; 0.211 ns | sign-off sdc, clocks |
| Clock slew at registers, typical | <= 150 ps | 96.9 ps | 104.1 ps | 115.1 ps | sign-off clocks |
| Static IR drop per rail at ss, fed at the met5 strap ends | 3% | VDD 0.28% (4.51 mV), VSS 0.28% (4.40 mV) | VDD 0.28% (4.54 mV), VSS 0.28% (4.45 mV) | 0.29% (4.61 mV) | sign-off ir (estimate) |
| SRAM address and mask slew, ss | 0.5 ns (view copy) | 0.298 ns | 0.310 ns | not measured | `make check-sram-slew` (tool: sign-off judges 1.5 ns) |
| Hold buffers | < 8% of cell area | 1.83% (2,300) | 1.90% (2,423) | 1.86% (2,434) | `make check-limits`, `make check-eco` |
| Banned instances | 0 after the ECO | 132 drive-1 AOI/OAI, no delay cells | 0 | 0 | `make check-limits`, `make check-eco` |
| Instances changed by the ECO | < 10% of placed |  | 0.51% by the own check (125 added, 132 resized, 66 of them moved); 0.64% by the sign-off goal | 0 (metal-only) | `make check-eco`, sign-off goals |
| Macros, pins, outline | equal to R13's; the ECO's equal to its frozen layout's | equal to release 1.3's RTL laid out by this flow (`scripts/compare_floorplan.py`) | sign-off frozen: 0 changes | sign-off frozen against M1 | `make check-eco`, sign-off frozen |
| Global-route overflow, routed afresh | not above 37 tracks | 98 tracks (missed) | 101 tracks (missed) | 20 tracks | `make check-overflow` |
| Router DRC, antennas | clean | 0, clean | 0, clean | 0, clean | sign-off routing, antenna |
| DRC (KLayout deck), LVS | clean | 3 of 3, 10 of 10 (density not checked) | 3 of 3, 10 of 10 | 3 of 3, 10 of 10 | sign-off drc, lvs |
| Scan shift through every chain | all chains | 8 chains, 8,895 flops, 0 wrong | 8 chains, 0 wrong | 8 chains, 0 wrong | `make check-scan`, `make check-eco` |
| No unknown control output after reset | none | none, each domain alone | same RTL | none | `make check-xreset` |
| Mutants caught, general and control draw | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | same RTL and bench | 29 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | (recorded) | 99.19%, 98.11% | same RTL and bench | 99.38%, 98.30% | sign-off coverage |
| Spare-cell pool | count, mix, ties, spread and keep-outs of the Specification, section 15 | 89 clusters, 1,958 spares and 89 ties, 18,151 um2 (4.2% of synthesized cell area) | every spare kept | 35 spares taken, 1,901 kept | floorplan check in CI, `make check-eco` |

The power groups of R11, R13, R14 and R15 are given below, in mW, from the
sign-off runs (Sign-off of R13 and E7, Sign-off of R14, E8 and M1, and for
R15 its run with `--record`). The macros' Liberty part is the saving of release 1.1's
port clock gates, and rests on the model's flat energy for each clock edge.
The spare pool adds leakage only.

| Group | R11 (1.0.1) | R13 (1.1) | R14 (1.2) | R15 (1.4) |
|---|---|---|---|---|
| Clock network | 19.01 | 15.10 | 15.15 | 14.62 |
| Registers | 27.22 | 17.07 | 17.25 | 17.03 |
| Combinational logic | 4.21 | 3.75 | 3.90 | 3.70 |
| Macros, Liberty (clock pins) | 35.81 | 4.46 | 4.60 | 4.60 |
| Macros, fixed 8 mW each | 64.00 | 64.00 | 64.00 | 64.00 |
| Leakage | 0.49 | 0.48 | 0.49 | 0.49 |
| Total | 150.74 | 104.86 | 104.90 | 103.94 |

## Known weaknesses

- The power goal rests on the SRAM's typical-only model. Of the 45.9 mW
  saved on R13 against R11, 31.4 mW come from the macro port gates, which
  the model prices at 13.8 pJ an edge whether the port is selected or not.
  A macro that gates its own clock with the select saves less in silicon.
  Without that part R13 would draw about 136.2 mW, above the 135.6 mW goal
  (Power Breakdown of R11, Clock Gating and Power Runs).
- Routed afresh, R15 and E9 overflow by 98 and 101 tracks against the
  target of 37 (`make check-overflow`), where release 1.3's RTL placed and
  routed in the same flow gave 19. The edges over capacity lie in the slot
  CAM, whose tag registers this placement sets in a ring around their
  compare logic. The detailed route is clean, and no placement setting
  was changed for it (Release 1.4 Fault Fixes and the R15 and E9 Runs).
- The slot CAM's tags and stamps (1,472 registers) and the pixel FIFO storage
  (544 registers at clk_pix) are not gated. Behind gates the tags raised the
  global-route overflow at the CAM by about 50 tracks, and clk_pix has no
  balance step for its gated storage.
- The CAM's spare keep-out box on R15 is about 660 x 430 um and holds a
  third of the logic cells, which take spares from its edge, up to about
  240 um away. The spread target therefore counts the logic outside the
  boxes (95% within 99 um against 175 um); over all logic 95% lie within
  182 um.
- The port tree lies at the mean of all registers, where R11's lay 0.17 ns
  before it, so the inputs of the cell stream take hold buffers at ff:
  hold buffers are 1.83% of cell area on R15 against 0.52% on R11.
- The 16 macro port gates join the register tree after it is built, so the
  tree builder's slew and skew bounds do not cover them. A leaf that takes
  one is raised to drive 4. The macro clock pins are not registers and are
  not judged by the clock slew limit; their slew at tt reached about 0.2 ns
  by the flow's extraction of R12.
- The design keeps the cells' 1.5 ns transition limit. A derived 1.0 ns
  limit cost 7.8% more cells with no setup gain (Slew Limit). The SRAM
  address and mask pins are held to 0.5 ns by the run-time copy of the
  macro view, which the layout's and the ECO's repairs read. tool: the
  sign-off command holds the macro pins that its configuration lists to
  the constraints' limit, and the constraints can't set a limit on a macro
  pin, so sign-off judges them at 1.5 ns. `make check-sram-slew` stands in
  and reads the sign-off run's slew reports against 0.5 ns (worst 0.298 ns
  on R15 and 0.310 ns on E9 at ss). A metal-only ECO routes without
  repair, and only that check would judge its nets.
- tile_tready reaches the output hold enable and the drain FIFO pop before
  a flop, as a registered AXI4-Stream master needs; its budget is met.
- The rtl check proves all but 72 of 27,254 compare points (the lanes'
  results), which rest on 20,000 random cycles.
- A mutant that no port can show stays uncaught: a slot's occupied bit set
  again where it is already set (Design Review, MU-6; survivor 100 of
  release 1.4's control draw). Mutant 13's test of release 1.1's draw
  still rests on today's latencies, but its 17 trials sweep the pixel reset
  across the window in which the specification decides the answer, and
  each must be decisive (MU-1). The workload run holds the sustained figure
  to the throughput model's 2.605 samples a cycle less 5% (2.475), a margin
  that is stated, not derived, so a loss of throughput under about 2.7%
  would pass it.
- The early-end count's fix (RM-1) and the wrap of a cell's next row (RM-5)
  are held by the review's own simulation and by reasoning, not by a bench
  run. A row left in the ring across a wrap of the 8-bit frame tag, which
  needs 256 tagged frames with no table bound, binds as a row of the new
  frame and spoils its slot base; an assertion fires in simulation (RM-4).
- The reuse of a recent configuration copy means that a write landing
  within about 1 us before the start of a frame that follows a frame
  shorter than 64 core cycles may miss that frame (Ports and Registers,
  section 8). The bench's register-reset trials start their frames about
  1.2 us after a copy and do not meet the window.
  The FIFO's bound rests on a copy of at most about 17 core cycles at the
  nominal clocks, as the review's simulation saw (the FIFO at most 10 of 16
  words); with clk_reg slowed to make copies of 23 to 25 cycles, it
  overflowed.
- For the release of rows a waiting table counts as bound to its frame,
  but STATUS[1] and the counting of dropped rows take it as bound only from
  its frame start, so a frame that it passed over still counts its drops
  (Ports and Registers, section 10; Design Review, RV-1 and RV-2).
- The runs pixel_rows and faults carry the simulator's error-limit option
  in their plusargs, so that every sequence runs and prints its verdict
  after an assertion fires. The runs are named after it. The FIFO's
  sequences of the run faults fail on release 1.3 only through that
  assertion.
- STATUS[3] is one flag for both geometry registers, so software must read
  STATUS after each geometry write (Ports and Registers, section 8; Design
  Review, SC-1).
- The spare flops are not on a scan chain, so a flop that a metal ECO takes
  into use leaves its faults uncovered by scan. A spare flop without reset
  holds an unknown value until an ECO connects it.
- CI runs the crossings check on the frozen design's placed netlist only.
  The routed netlists, with the clock tree's and the repairs' buffers, are
  judged by it only in the whole sign-off runs, since CI does not route.
- The ECO's own timer reads setup at ss lower than the sign-off command
  (+1.294 against +1.353 ns on E9). The ECO takes the kit update once; its
  extraction reads 6.5% more capacitance than the sign-off extractor on
  both rule sets, mostly at the vias, so its repair margins rest on the
  lower figure (ECO Timing Against Sign-off).
- The ECO's branch that would replace a delay cell by a buffer never ran,
  since the frozen design holds no delay cell.
- The clock insertion delay of clk_core at ss is 4.19 to 5.29 ns on R15
  and 4.34 to 5.44 ns on E9 (integration notes, Use of the Views). The port
  budgets count from the block's registers, so a parent whose clock is not
  advanced at the block leaves the tile outputs -0.39 to 0.71 ns (R15) or
  -0.54 to 0.56 ns (E9) of their 4.9 ns budget.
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
synthesizes, places with the floorplan, scan and spare-pool check
(`scripts/check_floorplan.py`, which also holds the counter snapshot's
registers free of reset), proves the placed netlist equal to the RTL, runs
the sign-off command's early constraint and tap check on the placed DEF,
and runs its crossing check on the placed netlist (`make
crossings-placed`).

| Command | What it does |
|---|---|
| `make ci` | the tests above |
| `make synth` | synthesis to `build/synth/navsari_dwp.v` |
| `make place` | floorplan, scan, global and detailed placement to `build/pnr/` |
| `make equiv-placed` | proof of the placed netlist against the RTL |
| `make crossings-placed` | the sign-off command's crossing check on the placed netlist |
| `make pnr-final` | clock tree, routing, fill and GDS |
| `make kit-update` | the late kit update from the installed kit, into `build/kit/` |
| `make eco` | the ECO on the frozen routed database, to `build/eco/` |
| `make handoff` | hand-off views of the frozen layout and the kit-update ECO, into `build/handoff/` |
| `make handoff-compare` | one arc of the frozen layout's ff model against flat timing of the layout |
| `make signoff` | the frozen layout and the kit-update ECO to GDS, the whole sign-off run and the own checks on each |
| `make check-own`, `make check-eco` | own checks of the frozen design and of the kit-update ECO |
| `make check-sram-slew` | the SRAM address and mask slew in a sign-off run's reports (`SRAM_SLEW_RUN`) against 0.5 ns |
| `make spares-image` | the spare-pool picture of the kit-update ECO |
| `make check-overflow` | global-route overflow of the two routed layouts, routed afresh, against 37 tracks |

Every stage is redone when the content of its inputs changes, not their
dates, and every target builds from an empty `build/`, through synthesis.
`build/` is a scratch folder and may be a link to a cache folder.

## Release procedure

A release is judged from a fresh clone with an empty build folder, never
over a kept cache, so that every result is rebuilt from committed files:

```
git clone REPOSITORY navsari_dwp && cd navsari_dwp
mkdir build                      # or a link to an empty folder
make eco
make signoff SIGNOFF_ARGS=--release &
make handoff handoff-check
wait
```

`make eco` synthesizes and builds the frozen layout, the kit update and
the ECO on the way. `make signoff` runs the sign-off command and the own
checks on the frozen layout and then on the ECO, and the hand-off views of
both are written beside it. With `--release` every check runs with the
release bars: nothing may be open, and the main figures must lie within 2%
of `runs/signoff.csv`. After a change that moves those figures,
`SIGNOFF_ARGS=--record` renews the file first (the two options can't be
combined). Each part runs at a pinned thread count, so its results repeat
exactly. The times below are those of the release run of 1.4 (E9 only) and of the record run of both layouts.

| Part | Threads | Time |
|---|---|---|
| `make eco`: synthesis, R15, the kit update and E9 to GDS | 8, 4 | 3.1 min |
| `make signoff-eco SIGNOFF_ARGS=--release`: sign-off of E9 and its own checks | 8, 4 | 31.8 min |
| `make signoff SIGNOFF_ARGS=--record`: both layouts in turn, with the hand-off beside it | 8, 4 | 70.1 min |

## Tools

The project needs the installed sign-off command `signoff` (configurations
`signoff/navsari_dwp.toml` for the frozen design and
`signoff/navsari_dwp_eco.toml` for the kit-update ECO, both including
`signoff/navsari_dwp_common.toml`, which holds their common settings and
includes the specification's locked limits, and the ECO including
`signoff/navsari_dwp_kit.toml`, the kit update's views and rules) and the
tools named in `tools/README.rst`, which also says which tool runs each
step. OpenROAD-flow-scripts, OpenROAD, OpenSTA, KLayout, Verilator, Python
3 with pytest, and the sky130A kit under `$PDK_ROOT` are used where they
lie. Where the sign-off command can't judge what the design needs, the
README says so under Known weaknesses with a line that starts with
"tool:", and names the own check that stands in.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, the late kit update, the spare cells and the metal-only ECO
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: integration notes and the hand-off views
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something; `runs/power_r11.rst` (Power Breakdown of R11),
  `runs/clock_gating.rst` (Clock Gating and Power Runs) and
  `runs/signoff_r13.rst` (Sign-off of R13 and E7) are those of release 1.1,
  `runs/spare_cells.rst` (Spare Cells and the Revision 2 Metal ECO Runs)
  and `runs/signoff_r14.rst` (Sign-off of R14, E8 and M1) those of release
  1.2, and `runs/revision3.rst` (Revision 3 and the Second Metal ECO (M2)
  Runs) that of release 1.3
- `runs/faults14.rst` (Release 1.4 Fault Fixes and the R15 and E9 Runs):
  the bench before the fixes, the fixes and their review, and the layout
  and sign-off runs of R15 and E9
- `runs/release.rst`: the release runs (Release Runs)
- `eco/rev2/`, `eco/rev3/`: revisions 2 and 3 as patches of release 1.3's
  RTL, model and bench, and their gate changes from spare types, which run
  at commit `3aea6db`
- `model/README.rst`: reference model, geometry, throughput model and cases
