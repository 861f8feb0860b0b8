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

The picture is the routed frozen layout of run R17, with its spare-cell
pool, drawn by `flow/layout_image.tcl` with `LAYOUT_VIEW=routing
LAYOUT_WIDTH=800`. Its global-route congestion map is
`doc/images/navsari_dwp_congestion.png`.

**Release 1.6 is the signed-off release, at commit `298cd30`, on the
frozen layout R17 and its kit-update ECO E11.** Both were judged from a
fresh clone of `298cd30` with an empty build folder and HOME and
`SIGNOFF_ARGS=--release`: SIGNOFF PASS navsari_dwp (30 passed) and
SIGNOFF PASS navsari_dwp-eco (31 passed), with their own checks and the
hand-off check (Release Runs, Release 1.6). runs/signoff.csv was written
by the record run of both from a fresh clone of `e77aa87` (Release 1.6
Frame Order Fix and R17 and E11).

The RTL of release 1.6 holds register map 0x44575003 (Ports and
Registers, section 6). It never takes the order of two frames from their
8-bit tags, which it compares only for equality. A frame that gets the tag
of a frame whose table is still issuing stores no row, and no table can
bind to it. Ring rows are older than the frame being received by a flag set
at frame starts. The issue stage's lead over the bound frame saturates,
and the frames passed over at a binding are counted modulo 2^32. Rows and
bindings therefore stay right however many frames pass, and SKIPPED_FRAMES
counts every frame passed over (Design Review, RM-4 and RM-8). The bench
run faults holds 24 sequences, two of them for these faults, which fail on
the RTL of release 1.5.

Release 1.5 (`45e6b6b`, layouts R16 and E10) is the previous release.
Release 1.4 is at `7aa3c87` (layouts R15 and E9).
Release 1.3, at commit `3aea6db`, was signed off on the second metal-only
ECO M2 of release 1.2's layouts. The metal-only ECOs
M1 and M2 and what builds them (`eco/rev2/`, `eco/rev3/`,
`eco/metal_eco.tcl`, `tools/metal.mk`, `tools/rev3.mk`,
`signoff/navsari_dwp_metal.toml`, `signoff/navsari_dwp_rev3.toml` and
`tests/cases/metal_eco/`) stay in the tree outside the build and CI and run
from a checkout of that commit, since their patches fit only its RTL. So
does the proof of release 1.1's clock gates against the RTL of release
1.0.1 (`tools/gating_equiv.mk`), which the changed function of 1.4 ends.
Releases 1.2 (`677a8f5`), 1.1 (`58fbda1`) and 1.0.1 (`41b058b`) are each
built by their own checkout.

The frozen layout carries 87 clusters of 22 spare cells (inverters,
buffers, two- and three-input gates, AOI/OAI, a mux and two flops, all of
drive 2), 1,914 spares and 87 tie cells, 17,743 um2, placed after detailed placement by logic density
with every input tied low and none among the slot CAM's congested
registers (Specification, section 15). E11 keeps every spare.

![Spare pool on E11's routed layout: the 87 clusters, none taken](doc/images/navsari_dwp_spares.png)

The spare-pool picture is drawn from E11's routed DEF by
`flow/spare_image.py` (`make spares-image`).

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4, 8 and
exit criteria), with the power goals, the port-register skew, the
global-route overflow and the floorplan that release 1.1 added, and the
spare-cell pool and ECO targets of release 1.2. The figures of R17 and E11
come from the record run of release 1.6 from a fresh clone (Release 1.6
Frame Order Fix and R17 and E11), and those of E10 from the record run of
release 1.5 (Release 1.5 Frame Tag Fix, Overflow Runs and R16 and E10).
Setup, hold, power and IR drop rest on the SRAM's typical-only model and
are estimates.

| Target | Limit | 1.6 frozen (R17) | 1.6 kit update (E11) | 1.5 kit update (E10) | Source |
|---|---|---|---|---|---|
| Power on the workload, ss_100C_1v60 | at most 135.6 mW frozen, 136.4 mW for the ECO | 105.2 mW | 105.9 mW | 104.7 mW | sign-off power and goals (estimate) |
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | same RTL | 2.545, 0.848 | bench workload run |
| Dropped rows on the workload | 0 | 0 | same RTL | 0 | bench workload run |
| Resolve lanes | 3 to 5 | 3 | 3 | 3 | Choice of the lane count |
| Cells | about 36,000 | 38,572 synthesized, 50,670 placed | 51,062 placed | 50,413 placed | sign-off size, placement |
| Starting utilization, outline | 46%, die at most 6,040,113 um2 | 45.42%, die 4,254.08 x 1,419.84 um | same outline | same outline | `make check-limits`, sign-off goals |
| Setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +1.031 ns (estimate) | +0.806 ns (estimate) | +0.920 ns | sign-off slack |
| Hold, func, ff_n40C_1v95 (ss, tt) | >= 0 | +0.108 ns (+0.390, +0.208) (estimate) | +0.119 ns (+0.442, +0.235) (estimate) | +0.120 ns (+0.349, +0.206) | sign-off slack |
| Setup and hold, shift, ss / ff | >= 0 | +16.723 / +0.108 ns | +16.804 / +0.119 ns | +16.767 / +0.120 ns | sign-off slack |
| Port budgets; port-register skew of clk_core, ss | as specified; at most 0.370 ns (3% of the period) | met; 0.180 ns (tt 0.100, ff 0.070) | met; 0.217 ns (tt 0.119, ff 0.074) | met; 0.154 ns | sign-off sdc, clocks |
| Clock slew at registers, typical | <= 150 ps | 104.7 ps | 109.8 ps | 104.4 ps | sign-off clocks |
| Static IR drop per rail at ss, fed at the met5 strap ends | 3% | VDD 0.28% (4.53 mV), VSS 0.28% (4.45 mV) | VDD 0.28% (4.56 mV), VSS 0.28% (4.52 mV) | VDD 0.28%, VSS 0.28% | sign-off ir (estimate) |
| SRAM address and mask slew, ss | 0.5 ns (view copy) | 0.302 ns | 0.315 ns | 0.331 ns | `make check-sram-slew` (tool: sign-off judges 1.5 ns) |
| Hold buffers | < 8% of cell area | 2.11% (2,658) | 2.36% (3,045) | 1.94% (2,612) | `make check-limits`, `make check-eco` |
| Banned instances | 0 after the ECO | 0 (no drive-1 AOI/OAI, no delay cells) | 0 | 0 | `make check-limits`, `make check-eco` |
| Instances changed by the ECO | < 10% of placed |  | 0.77% by the own check (392 added, none resized); 0.77% by the sign-off goal | 1.19%, 1.18% | `make check-eco`, sign-off goals |
| Macros, pins, outline | equal to R13's; the ECO's equal to its frozen layout's | equal to R16's, rebuilt from `45e6b6b` (`scripts/compare_floorplan.py`) | sign-off frozen and `make check-eco`: 0 changes | sign-off frozen: 0 changes | `make check-eco`, sign-off frozen |
| Global-route overflow, routed afresh | not above 37 tracks | 21 tracks | 25 tracks | 5 tracks | `make check-overflow` |
| Router DRC, antennas | clean | 0, clean | 0, clean | 0, clean | sign-off routing, antenna |
| DRC (KLayout deck), LVS | clean | 3 of 3, 10 of 10 (density not checked) | 3 of 3, 10 of 10 (density not checked) | 3 of 3, 10 of 10 | sign-off drc, lvs |
| Scan shift through every chain | all chains | 8 chains, 8,969 flops, 0 wrong | 8 chains, 8,969 flops, 0 wrong | 8 chains, 0 wrong | `make check-scan`, `make check-eco` |
| No unknown control output after reset | none | none, each domain alone | same RTL | none | `make check-xreset` |
| Mutants caught, general and control draw | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | same RTL and bench | 29 of 30, 19 of 20 | sign-off mutants |
| Line and branch coverage | (recorded) | 99.20%, 97.95% | same RTL and bench | 99.19%, 98.15% | sign-off coverage |
| Spare-cell pool | count, mix, ties, spread and keep-outs of the Specification, section 15 | 87 clusters, 1,914 spares and 87 ties, 17,743 um2 | every spare kept | every spare kept | floorplan check in CI, `make check-eco` |

The power groups of R11, R13, R14, R15, R16 and R17 are given below, in mW, from the
sign-off runs (Sign-off of R13 and E7, Sign-off of R14, E8 and M1, and for
R15, R16 and R17 their runs with `--record`, split by `scripts/power_breakdown.py`). The macros' Liberty part is the saving of release 1.1's
port clock gates, and rests on the model's flat energy for each clock edge.
The spare pool adds leakage only.

| Group | R11 (1.0.1) | R13 (1.1) | R14 (1.2) | R15 (1.4) | R16 (1.5) | R17 (1.6) |
|---|---|---|---|---|---|---|
| Clock network | 19.01 | 15.10 | 15.15 | 14.62 | 14.64 | 15.63 |
| Registers | 27.22 | 17.07 | 17.25 | 17.03 | 16.93 | 17.05 |
| Combinational logic | 4.21 | 3.75 | 3.90 | 3.70 | 3.50 | 3.54 |
| Macros, Liberty (clock pins) | 35.81 | 4.46 | 4.60 | 4.60 | 4.45 | 4.45 |
| Macros, fixed 8 mW each | 64.00 | 64.00 | 64.00 | 64.00 | 64.00 | 64.00 |
| Leakage | 0.49 | 0.48 | 0.49 | 0.49 | 0.49 | 0.50 |
| Total | 150.74 | 104.86 | 104.90 | 103.94 | 104.02 | 105.17 |

## Known weaknesses

- The power goal rests on the SRAM's typical-only model. Of the 45.9 mW
  saved on R13 against R11, 31.4 mW come from the macro port gates, which
  the model prices at 13.8 pJ an edge whether the port is selected or not.
  A macro that gates its own clock with the select saves less in silicon.
  Without that part R13 would draw about 136.2 mW, above the 135.6 mW goal
  (Power Breakdown of R11, Clock Gating and Power Runs).
- The overflow target is met by room that the placement makes at the slot
  CAM (padding and the placer's swelling), not by a change of the CAM. Over
  three placement draws of the same settings the trials of release 1.5
  gave 4 to 11 tracks, and the placement of release 1.6's RTL gives 21 on
  R17 and 25 on E11, in a band of met2 and met3 at the west edge of the
  logic beside the slot CAM's stamps, so a change that moves the placement
  moves the figure (Release 1.5 Frame Tag Fix, Overflow Runs and R16 and
  E10; Release 1.6 Frame Order Fix and R17 and E11).
- The slot CAM's tags and stamps (1,472 registers) and the pixel FIFO storage
  (544 registers at clk_pix) are not gated. Behind gates the tags raised the
  global-route overflow at the CAM by about 50 tracks, and clk_pix has no
  balance step for its gated storage.
- The CAM's spare keep-out box on R17 is about 760 x 480 um, and the two
  boxes hold 38% of the logic cells, which take spares from their edge,
  up to about 240 um away. The spread target therefore counts the logic
  outside the boxes (95% within 113 um against 175 um); over all logic 95%
  lie within 192 um, and the farthest logic cell lies 430 um from a
  cluster against the limit of 450.
- The port tree lies at the mean of all registers, where R11's lay 0.17 ns
  before it, so the inputs of the cell stream take hold buffers at ff:
  hold buffers are 2.11% of cell area on R17 against 0.52% on R11.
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
  and reads the sign-off run's slew reports against 0.5 ns (worst 0.302 ns
  on R17 and 0.315 ns on E11 at ss). In release 1.6 the row was tried
  again: the command (1.6d) still notes that it holds the 176 listed pins
  to the constraints' limits, and set_max_transition still refuses a macro
  pin or instance (STA-0100). A metal-only ECO routes without
  repair, and only that check would judge its nets.
- tile_tready reaches the output hold enable and the drain FIFO pop before
  a flop, as a registered AXI4-Stream master needs; its budget is met.
- The rtl check proves all but 72 of 27,476 compare points (the lanes'
  results), which rest on 20,000 random cycles.
- Two mutants of the control draw stay uncaught in release 1.6's draw;
  the general draw catches all 30. Bit 2 of the issue stage's lead
  increment stuck at 0 (survivor 95) changes the lead only below -1, which
  only a table with no valid cell reaches, and Ports and Registers,
  section 3.2, rules such a table out; the lead's saturation at -4 is
  likewise the one branch of dwp_issue.sv that the bench does not reach.
  The ring's occupied bit set on every pixel word rather than the first of
  a row (survivor 101) is of the kind of MU-6, but was not traced to a
  port or shown unobservable. Mutant 13's test of release 1.1's draw
  still rests on today's latencies, but its 17 trials sweep the pixel reset
  across the window in which the specification decides the answer, and
  each must be decisive (MU-1). The workload run holds the sustained figure
  to the throughput model's 2.605 samples a cycle less 5% (2.475), a margin
  that is stated, not derived, so a loss of throughput under about 2.7%
  would pass it.
- The early-end count's fix (RM-1), the wrap of a cell's next row (RM-5)
  and the count of drops in the frame-start cycle of a waiting table (RW-2)
  are held by the reviews' own simulations and by reasoning, not by a bench
  run. The bench holds a table across 264 frames, so one tag wrap, and
  passes over 32,800 frames at one binding; longer runs are held by the
  design's reasoning (Design Review, RM-4 and RM-8) and by the issue
  stage's assertions that tie the lead and the count of passed frames to
  the tags.
- The reference model still keeps the rows of the successor of the last
  bound frame, which Ports and Registers, section 9, releases once a later
  frame has started. The model is the stricter of the two, so the bench's
  inputs never rely on that release. A row dropped because its slot is
  held is decided by the model only where the table bound to the holder's
  frame cannot yet have passed that row; other held cases are refused as
  undecided, as is a later table that binds to a successor which has lost
  a counted row for want of a slot.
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
  (+0.611 against +0.806 ns on E11). The ECO takes the kit update once; its
  extraction reads 6.5% more capacitance than the sign-off extractor on
  both rule sets, mostly at the vias, so its repair margins rest on the
  lower figure (ECO Timing Against Sign-off).
- The ECO's branch that would replace a delay cell by a buffer never ran,
  since the frozen design holds no delay cell. On R16 and R17 the ECO
  resizes nothing either, since the layouts hold no drive-1 AOI/OAI cell,
  so its resizing branch did not run in releases 1.5 and 1.6.
- The clock insertion delay of clk_core at ss is 4.49 to 5.14 ns on R17
  and 4.64 to 5.32 ns on E11, about 0.35 ns more than on R16 (integration
  notes, Use of the Views); why the trees came out longer in R17's
  placement was not traced. The port budgets count from the block's
  registers, so a parent whose clock is not advanced at the block misses
  the 4.9 ns budget of the latest tile outputs by up to 0.24 ns (R17) or
  0.42 ns (E11), and must advance its clock by the insertion delay.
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
exactly. The times below are those of the release run of 1.6.

| Part | Threads | Time |
|---|---|---|
| `make eco`: synthesis, R17, the kit update and E11 to GDS | 8, 4 | 3.9 min |
| `make signoff SIGNOFF_ARGS=--release`: both layouts in turn with their own checks, the hand-off beside it | 8, 4 | 96.8 min, with CI beside it for its first 24 min |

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
- `runs/release15.rst` (Release 1.5 Frame Tag Fix, Overflow Runs and R16
  and E10): the bench before the fix, the overflow trials, the slew steps at
  the test ports and the sign-off runs of R16 and E10
- `runs/release16.rst` (Release 1.6 Frame Order Fix and R17 and E11): the
  bench before the fix, the fix, and the sign-off runs of R17 and E11
- `runs/release.rst`: the release runs (Release Runs)
- `eco/rev2/`, `eco/rev3/`: revisions 2 and 3 as patches of release 1.3's
  RTL, model and bench, and their gate changes from spare types, which run
  at commit `3aea6db`
- `model/README.rst`: reference model, geometry, throughput model and cases
