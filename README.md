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

The picture is the routed frozen design of run R14, with its spare-cell
pool (its inputs as of commit `b96d20b`), drawn by
`flow/layout_image.tcl` with `LAYOUT_VIEW=routing LAYOUT_WIDTH=800`. Its
global-route congestion map is `doc/images/navsari_dwp_congestion.png`.

**Release 1.3 is the signed-off release, at commit `3aea6db`, on the
second metal-only ECO M2.** It was built and judged from a fresh clone of
that commit with an empty build folder and an empty HOME (Release Runs,
Release 1.3): SIGNOFF PASS on M2 with the release bars, its own checks
passed, and the hand-off check passed 140 of 140. Release 1.3 takes
register-map revision 3 into M1. Its bases R14, E8 and M1 are the layouts
of release 1.2, unchanged: rebuilt from a fresh clone of `677a8f5`, their
DEFs are identical to those of 1.3 and their GDS streams equal apart from
their dates. They carry defects PI-1 and PI-2 and fail the bench runs that
hold them, which signoff/pending lists for those three databases only.
Release 1.2, at commit `677a8f5`, is the previous release.

- **The bench holds both defects.** Run pixel_rows plays 135 pixel-port
  sequences of frame boundaries, short rows, pixel resets and frames cut
  by the fall of pix_frame_valid, and run rebind 4 sequences of a table
  that waits after a cut frame, each against the tiles and counters that
  the reference model derives from Ports and Registers. The RTL of
  revisions 1 and 2 fails 23 and 3 of them. Their coverage and mutant
  checks cannot run while a run fails, and are listed open for those
  databases (Revision 3 and the Second Metal ECO (M2) Runs).
- **Register-map revision 3** reads ID 0x44575003, keeps revision 2's
  registers, receives a row 0 of any length after any frame boundary, and
  releases every ring slot while a table waits (Ports and Registers,
  section 17). Its RTL, bench and gate change are in `eco/rev3/`, on top
  of `eco/rev2/`, and the frozen RTL and revision 2's patches are
  unchanged. Every bench run passes on it.
- **M2** connects 35 spares from 13 clusters and moves 15 pins of M1, with
  no cell added, removed, moved or resized and met5 and its vias unchanged
  (Specification, section 16.4). The two spare flops that it takes sit on
  the nearest clk_core leaves and are not on a scan chain.

Release 1.2 was built and judged from a fresh clone of `677a8f5` with
an empty build folder and an empty HOME, by `make signoff
SIGNOFF_ARGS=--release` and then `make handoff handoff-check` (Release
Runs, Release 1.2): SIGNOFF PASS on the frozen layout R14, on its
kit-update ECO E8 and on the metal-only ECO M1, the own checks passed on
all three, and the hand-off check passed 105 of 105. It made the block
ready for metal-only changes and took one:

- **Spare cells (R14).** The frozen layout carries 88 clusters of 22 spare
  cells (inverters, buffers, two- and three-input gates, AOI/OAI, a mux and
  two flops, all of drive 2), 1,936 spares and 88 tie cells, 17,947 um2 or
  4.0% of the synthesized cell area. They are placed after detailed
  placement by logic density, three beside each of the register block and
  the pixel ingress, none among the slot CAM's congested registers, with
  every input tied low (Specification, section 15). Their power is leakage.
- **Kit update (E8)** is taken on R14 as on R13, and keeps every spare.
- **Register-map revision 2 (M1)** is built into E8 by connecting 53
  spares and routing 88 nets again on met1 to met4, with no cell added,
  removed, moved or resized and met5 and its vias unchanged (Specification,
  section 16). Revision 2 reads ID 0x44575002, ignores SRC_WIDTH and
  SRC_HEIGHT writes outside their ranges and flags them in STATUS[3]
  (Ports and Registers, section 16). Its RTL, model and bench are the
  patches in `eco/rev2/`.

![Spare pool on M2's routed layout: the 88 clusters, the 53 spares that M1 took and the 35 that M2 took](doc/images/navsari_dwp_spares.png)

The spare-pool picture is drawn from M2's routed DEF by
`flow/spare_image.py` (`make spares-image`), with the spare lists that the
metal ECO script writes for M1 and M2.

Release 1.1, at commit `58fbda1`, was signed off before it (Release
Runs, Release 1.1): SIGNOFF PASS on the frozen layout R13 and on
its kit-update ECO E7. It added clock gates on the storage registers and
the SRAM ports, a clock tree rebuilt with the port-register skew fix, and a
power goal 10% below 1.0.1. Release 1.0.1 is at commit `41b058b`. Each
release's own checkout still builds it.

## Targets and results

The targets are the specification's (Requirements, sections 1 to 4, 8 and
exit criteria), with the power goals, the port-register skew, the
global-route overflow and the floorplan that release 1.1 added, and the
spare-cell pool and metal-only ECO targets of release 1.2. The figures of
M2 come from the release run of 1.3 on commit `3aea6db`, which equal those
of its run with `--record`, and its overflow from the working checkout
(Release Runs, Release 1.3; Revision 3 and the Second Metal ECO (M2)
Runs). R14, E8 and M1 are release 1.2's layouts, unchanged, and their
figures come from the release run of 1.2 on commit `677a8f5`; with the
bench of 1.3 they fail the runs pixel_rows and rebind, and their mutants
and coverage are not judged. Those of release 1.1 come from its release
run on commit `58fbda1` (Release Runs). The own checks' figures of 1.2 come from the same release run, and
its overflow from a fresh clone of the same commit. Power and IR drop rest
on the SRAM's typical-only model and are estimates.

| Target | Limit | 1.2 frozen (R14) | 1.2 kit update (E8) | 1.2 metal ECO (M1) | 1.3 second metal ECO (M2) | 1.1 frozen / kit update (R13 / E7) | Source |
|---|---|---|---|---|---|---|---|
| Power on the workload, ss_100C_1v60 | at most 135.6 mW frozen, 136.4 mW for the ECOs | 104.9 mW | 105.7 mW | 105.7 mW | 105.7 mW | 104.9 / 105.6 mW | sign-off power and goals (estimate) |
| Sustained throughput, far-field densest six rows | >= 0.625 samples per lane per cycle | 2.545 per cycle at 3 lanes, 0.848 per lane | same RTL | 2.545, 0.848 (revision 2 bench) | 2.545, 0.848 (revision 3 bench) | 2.545, 0.848 | bench workload run |
| Dropped rows on the workload | 0 | 0 | same RTL | 0 | 0 | 0 | bench workload run |
| Resolve lanes | 3 to 5 | 3 | 3 | 3 | 3 | 3 | Choice of the lane count |
| Cells | about 36,000 | 38,744 synthesized, 50,496 placed | 50,742 placed | 38,997 synthesized from the patched RTL, 50,742 placed | 38,681 synthesized from revision 3, 50,742 placed | 38,744 synthesized, 48,279 / 48,438 placed | sign-off size, placement |
| Starting utilization, outline | 46%, die at most 6,040,113 um2 | 45.52%, die 4,254.08 x 1,419.84 um | same outline | same outline | same outline | 45.52%, same die | `make check-limits`, sign-off goals |
| Setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | >= 0 | +0.952 ns | +0.579 ns | +0.579 ns | +0.579 ns | +1.447 / +1.300 ns | sign-off slack |
| Hold, func, ff_n40C_1v95 (ss, tt) | >= 0 | +0.069 ns (+0.294, +0.177) | +0.128 ns (+0.367, +0.216) | +0.128 ns (+0.367, +0.216) | +0.128 ns (+0.367, +0.216) | +0.068 / +0.143 ns | sign-off slack |
| Setup and hold, shift, ss / ff | >= 0 | +16.812 / +0.069 ns | +16.883 / +0.128 ns | +16.883 / +0.128 ns | +16.883 / +0.128 ns | +16.805 / +0.068, +16.875 / +0.143 ns | sign-off slack |
| Port budgets; port-register skew of clk_core, ss | as specified; at most 0.370 ns (3% of the period) | met; 0.235 ns (tt 0.109, ff 0.083) | met; 0.214 ns (tt 0.093, ff 0.071) | met; 0.212 ns (tt 0.092, ff 0.070) | met; 0.211 ns (tt 0.092, ff 0.070) | met; 0.267 / 0.241 ns | sign-off sdc, clocks |
| Clock slew at registers, typical | <= 150 ps | 110.1 ps | 115.1 ps | 115.1 ps | 115.1 ps | 110.0 / 115.5 ps | sign-off clocks |
| Static IR drop per rail at ss, fed at the met5 strap ends | 3% | VDD 0.29% (4.58 mV), VSS 0.28% (4.45 mV) | VDD 0.29% (4.61 mV), VSS 0.28% (4.52 mV) | VDD 0.29% (4.61 mV), VSS 0.28% (4.52 mV) | 0.29% (4.61 mV) on the worse rail | VDD 0.29%, VSS 0.28% / same | sign-off ir (estimate) |
| Hold buffers | < 8% of cell area | 1.71% (2,188) | 1.86% (2,434) | 1.86% (2,434), no cell added | 1.86% (2,434), no cell added | 1.83% / 1.93% | `make check-limits`, `make check-eco`, `make check-metal` |
| Banned instances | 0 after the ECO | 43 drive-1 AOI/OAI, no delay cells | 0 | 0 | 0 | 94 / 0 | `make check-limits`, `make check-eco`, `make check-metal` |
| Instances changed by the ECO | < 10% of placed; none for the metal ECO |  | 0.57% by the own check (246 added, 43 resized, 28 of them moved); 0.62% by the sign-off goal | 0 added, removed, moved or resized (own check and sign-off goals) | 0 added, removed, moved or resized (own check and sign-off goals) | 0.52% / 0.64% | `make check-eco`, `make check-metal`, sign-off goals |
| Macros, pins, outline | equal to R13's; base layers, met5 and via4 equal to E8's for the metal ECO | equal (`scripts/compare_floorplan.py`) | equal, and sign-off frozen: 0 changes | sign-off frozen: base layers, pins, pin order, outline, met5 and via4 unchanged | sign-off frozen against M1: base layers, pins, pin order, outline, met5 and via4 unchanged | equal to R11's | sign-off frozen |
| Global-route overflow, routed afresh | not above 37 tracks | 22 tracks | 30 tracks | 31 tracks | 20 tracks | 36 / 31 tracks | `make check-overflow` |
| Router DRC, antennas | clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off routing, antenna |
| DRC (KLayout deck), LVS | clean | 3 of 3, 10 of 10 (density not checked) | 3 of 3, 10 of 10 | 3 of 3, 10 of 10 | 3 of 3, 10 of 10 | same | sign-off drc, lvs |
| Scan shift through every chain | all chains | 8 chains, 9,108 flops, 0 wrong | 8 chains, 0 wrong | 8 chains, 0 wrong (the new flag flop is not on a chain) | 8 chains, 0 wrong (its two flops are not on a chain) | same | `make check-scan`, `make check-eco`, `make check-metal` |
| No unknown control output after reset | none | none, each domain alone | same RTL | none, on the patched RTL and M1's netlist | none, on the revision 3 RTL and M2's netlist | none | `make check-xreset`, `make check-metal` |
| Mutants caught, general and control draw | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (revision 2 bench) | 29 of 30, 19 of 20 (revision 3 draw and bench) | 27 of 30, 17 of 20 | sign-off mutants |
| Spare-cell pool | count, mix, ties, spread and keep-outs of the Specification, section 15 | 88 clusters, 1,936 spares and 88 ties, 17,947 um2 (4.0% of synthesized cell area) | every spare kept | 53 spares taken | 35 more spares taken, 1,901 kept | none | floorplan check in CI, `make check-eco` |
| Gated modules equal to their 1.0.1 RTL | every register, scan_en at 0 | 7 of 7 modules | same RTL | frozen RTL unchanged | frozen RTL unchanged | 7 of 7 | `make equiv-gating` |


The power groups of R11, R13 and R14 are given below, in mW, from the runs
with `--record` (Sign-off of R13 and E7, Sign-off of R14, E8 and M1); the
release run of 1.2 read R14's total 0.0001 mW lower. The macros' Liberty part is the
saving of release 1.1's port clock gates, and rests on the model's flat
energy for each clock edge. The spare pool of R14 adds leakage only.

| Group | R11 (1.0.1) | R13 (1.1) | R14 (1.2) |
|---|---|---|---|
| Clock network | 19.01 | 15.10 | 15.15 |
| Registers | 27.22 | 17.07 | 17.25 |
| Combinational logic | 4.21 | 3.75 | 3.90 |
| Macros, Liberty (clock pins) | 35.81 | 4.46 | 4.60 |
| Macros, fixed 8 mW each | 64.00 | 64.00 | 64.00 |
| Leakage | 0.49 | 0.48 | 0.49 |
| Total | 150.74 | 104.86 | 104.90 |

## Known weaknesses

- The power goal rests on the SRAM's typical-only model. Of the 45.9 mW
  saved on R13 against R11, 31.4 mW come from the macro port gates, which
  the model prices at 13.8 pJ an edge whether the port is selected or not.
  A macro that gates its own clock with the select saves less in silicon.
  Without that part R13 would draw about 136.2 mW, above the 135.6 mW goal
  (Power Breakdown of R11, Clock Gating and Power Runs).
- The slot CAM's tags and stamps (1,472 registers) and the pixel FIFO storage
  (544 registers at clk_pix) are not gated. Behind gates the tags raised the
  global-route overflow at the CAM by about 50 tracks, and clk_pix has no
  balance step for its gated storage.
- Routed afresh, R14, E8 and M1 overflow by 22, 30 and 31 tracks against
  the target of 37, where R13 read 36 (`make check-overflow`).
- The port tree now lies at the mean of all registers, where R11's lay
  0.17 ns before it, so the inputs of the cell stream take hold buffers at
  ff: hold buffers are 1.83% of cell area (R13) against 0.52% (R11), and
  hold slack at ff is +0.068 ns against +0.134 ns.
- The 16 macro port gates join the register tree after it is built, so the
  tree builder's slew and skew bounds do not cover them. A leaf that takes
  one is raised to drive 4. The macro clock pins are not registers and are
  not judged by the clock slew limit; their slew at tt reached about 0.2 ns
  by the flow's extraction of R12.
- The design keeps the cells' 1.5 ns transition limit. A derived 1.0 ns
  limit cost 7.8% more cells with no setup gain (Slew Limit).
- tile_tready reaches the output hold enable and the drain FIFO pop before
  a flop, as a registered AXI4-Stream master needs; its budget is met.
- The rtl check proves all but 71 of 28,133 compare points (the lanes'
  results), which rest on 20,000 random cycles.
- The bench catches mutants 13, 97 and 109 of release 1.1's draw, which
  survived it (Design Review, MU-1 to MU-3). Mutant 13's test still rests
  on today's latencies, but its 17 trials now sweep the pixel reset across
  the window in which the specification decides the answer, 1.0 to 5.0 ns
  after the third clk_reg edge of the read, and each must be decisive.
  Mutants that no port can show stay uncaught: a register without its
  reset that reloads from a reset register at every edge (u_drain.push_q
  and u_cell_ingress.tuser_q), and a slot's occupied bit set again where it
  is already set (MU-4 to MU-6). On revision 3's draw M2's release run
  caught 29 of 30 and 19 of 20, after a new sequence of pixel_rows caught
  mutant 31, a waiting frame-end mark taken as sent (Revision 3 and the
  Second Metal ECO (M2) Runs). Release 1.2's run caught 28 of 30 and 19 of
  20 on each of R14, E8 and M1, whose checks cannot run with the bench of
  1.3.
- R14, E8 and M1 implement revisions 1 and 2, which lose a word after a
  frame boundary followed by a short row 0 (PI-1) and drop row 0 of a
  table's frame after a cut frame that it passed over (PI-2). They fail 23
  of pixel_rows' 135 sequences and 3 of rebind's 4, listed in
  signoff/pending, and their coverage and mutant checks cannot run while a
  run fails. Revision 3 fixes both (Ports and Registers, section 17).
- Section 13 of Ports and Registers let a frame be ignored only within four
  clk_pix cycles of the end of a pixel reset, but the FIFO's clear takes up
  to eight, and a frame rising five cycles after the reset was ignored. The
  bound is corrected to eight in every revision, and the bench sequence at
  five cycles, whose outcome the corrected section leaves free, is now one
  at nine (Design Review, PI-3).
- Frames of a few clk_pix cycles each, back to back, can overflow the pixel
  FIFO, because every frame start stops the core's reads for a
  configuration copy, against section 5's statement that it cannot
  overflow. This was found by reasoning, was not simulated, and holds in
  every revision (Design Review, FO-1).
- For the release of rows a waiting table counts as bound to its frame,
  but STATUS[1] and the counting of dropped rows take it as bound only from
  its frame start, so a frame that it passed over still counts its drops
  (Ports and Registers, section 10; Design Review, RV-1 and RV-2).
- The run pixel_rows carries the simulator's error-limit option in its
  plusargs, so that every sequence runs and prints its verdict after the
  ingress assertion fires on revisions 1 and 2. The run is named after it.
- Revision 2's STATUS[3] is one flag for both geometry registers, as the
  revision specifies, so software must read STATUS after each geometry
  write (Ports and Registers, section 8; Design Review, SC-1).
- The flag flop that M1 takes from the pool and the two flops that M2
  takes are not on a scan chain, so their faults are not covered by scan.
  M2's cost about 40 of the design's 404,000 uncollapsed stuck-at pin
  faults (0.01%), counted from the change's pins with no ATPG run. The spare flops without reset hold an
  unknown value until an ECO connects them.
- M2's router cures antenna violations with metal bridges alone, since its
  default cure put a diode in place of a filler on M2's first route; M1 is
  built as released, with the default cure, which added no cell there.
- M1 routes each net that gains a pin again whole, the clk_reg leaf of the
  flag flop included, and makes the fill below met5 again; the sign-off
  run times the whole layout again. The metal ECO runs no antenna repair
  and would stop on a violation, since repair adds diode cells.
- CI runs the crossings check on the frozen design's placed netlist only.
  The routed netlists, with the clock tree's and the repairs' buffers, and
  M1's netlist with its flag flop, are judged by it only in the whole
  sign-off runs, since CI does not route.
- The ECO's own timer reads setup at ss 200 ps lower than the sign-off
  command on E6. The ECO takes the kit update once; its extraction reads
  6.5% more capacitance than the sign-off extractor on both rule sets,
  mostly at the vias, so its repair margins rest on the lower figure (ECO
  Timing Against Sign-off).
- The ECO's branch that would replace a delay cell by a buffer never ran,
  since the frozen design holds no delay cell.
- The clock insertion delay of clk_core at ss is 4.24 to 4.84 ns on R14
  and 4.38 to 5.05 ns on E8 and M1, about 0.9 ns more than 1.0.1's 3.29 to
  3.90 ns (integration notes, Use of the Views, from the views written in
  the release run; `make handoff-check` passed 105 of 105). The port
  budgets count from the block's registers, so a parent whose clock is not
  advanced at the block leaves the tile outputs only 0.06 to 0.66 ns (R14)
  or -0.15 to 0.52 ns (E8, M1) of their 4.9 ns budget. clk_pix's insertion
  delay in the models grew by about 0.15 ns against R13: its tree has two
  more inverter levels for the same registers at the same places. With the
  port's driving cell the registers' arrivals are not later (Sign-off of
  R14, E8 and M1, clk_pix Insertion Delay); why the tree builder chose
  another level was not traced.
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
proves each clock-gated module equal to its release 1.0.1 RTL
(`make equiv-gating`), synthesizes, places with the floorplan and scan check
(`scripts/check_floorplan.py`), proves the placed netlist equal to the RTL,
runs the sign-off command's early constraint and tap check on the placed
DEF, and runs its crossing check on the placed netlist (`make
crossings-placed`). For revision 2 it applies the patches of `eco/rev2/` to a copy of the
sources, runs the patched model's self-test and the sign-off command's
design, bench, coverage and mutant checks on the patched RTL and bench, and
proves the patched RTL's netlist equal to the patched RTL. For revision 3
it does the same with the patches of `eco/rev2/` and then `eco/rev3/`
(`make rev3-function`, `make equiv-rev3-synth`). The function checks of
the frozen design and of revision 2 end SIGNOFF PARTIAL with bench,
coverage and mutants open under their listed rows, and revision 3's pass.

| Command | What it does |
|---|---|
| `make ci` | the tests above |
| `make synth` | synthesis to `build/synth/navsari_dwp.v` |
| `make place` | floorplan, scan, global and detailed placement to `build/pnr/` |
| `make equiv-placed` | proof of the placed netlist against the RTL |
| `make equiv-gating` | proof of each clock-gated module against its release 1.0.1 RTL |
| `make crossings-placed` | the sign-off command's crossing check on the placed netlist |
| `make pnr-final` | clock tree, routing, fill and GDS |
| `make kit-update` | the late kit update from the installed kit, into `build/kit/` |
| `make eco` | the ECO on the frozen routed database, to `build/eco/` |
| `make handoff` | hand-off views of the frozen layout and the kit-update ECO, into `build/handoff/` |
| `make handoff-compare` | one arc of the frozen layout's ff model against flat timing of the layout |
| `make signoff` | the frozen layout and the kit-update ECO to GDS, the whole sign-off run and the own checks on each |
| `make check-own`, `make check-eco` | own checks of the frozen design and of the kit-update ECO |
| `make check-sram-slew` | the SRAM address and mask slew in a sign-off run's reports (`SRAM_SLEW_RUN`) against 0.5 ns |
| `make spares-image` | the spare-pool picture of the kit-update ECO, with no spare taken |
| `make check-overflow` | global-route overflow of the two routed layouts, routed afresh, against 37 tracks |

The metal-only ECOs M1 and M2 are built from a checkout of commit `3aea6db`
(release 1.3), because their patches apply only to its RTL.

Every stage is redone when the content of its inputs changes, not their
dates, and every target builds from an empty `build/`, through synthesis.
`build/` is a scratch folder and may be a link to a cache folder.

## Release procedure

A release is judged from a fresh clone with an empty build folder, never
over a kept cache, so that every result is rebuilt from committed files.
Release 1.3 is judged on M2, since its bases carry listed defects:

```
git clone REPOSITORY navsari_dwp && cd navsari_dwp
mkdir build                      # or a link to an empty folder
make rev3-eco
make signoff-rev3 SIGNOFF_ARGS=--release &
make handoff handoff-check
wait
```

`make rev3-eco` synthesizes and builds the frozen layout, the kit-update
ECO, M1 and M2 on the way. `make signoff-rev3` runs the sign-off command
and the own checks on M2, and the hand-off views of all four layouts are
written beside it. With `--release` every check runs with the release
bars: nothing may be open, and the main figures must lie within 2% of
`runs/signoff.csv`. After a change that moves those figures,
`SIGNOFF_ARGS=--record` renews the file first (the two options can't be
combined). `make signoff` runs the sign-off of all four layouts in turn,
as release 1.2 did for its three. Each part runs at a pinned thread count,
so its results repeat exactly. The times below are those of the release
run of 1.3 (Release Runs, Release 1.3). Release 1.2's `make signoff` took
179.8 min for three sign-off runs in turn.

| Part | Threads | Time |
|---|---|---|
| `make rev3-eco`: synthesis, R14, E8, M1 and M2 to GDS with their netlists | 8, 4 | 4.2 min |
| `make signoff-rev3 SIGNOFF_ARGS=--release`: sign-off of M2 (DRC 30.0 min of it) and its own checks | 8, 4 | 31.0 min |
| `make handoff handoff-check`, beside the sign-off | 4 | 4.5 min |
| All | | 35.2 min |

## Tools

The project needs the installed sign-off command `signoff` (configurations
`signoff/navsari_dwp.toml` for the frozen design,
`signoff/navsari_dwp_eco.toml` for the kit-update ECO and
`signoff/navsari_dwp_metal.toml` for the metal-only ECO and
`signoff/navsari_dwp_rev3.toml` for the second one, all including
`signoff/navsari_dwp_common.toml`, which holds their common settings and
includes the specification's locked limits, and the two ECOs including
`signoff/navsari_dwp_kit.toml`, the kit update's views and rules) and the tools named in `tools/README.rst`,
which also says which tool runs each step. OpenROAD-flow-scripts, OpenROAD,
OpenSTA, KLayout, Verilator, Python 3 with pytest, and the sky130A kit under
`$PDK_ROOT` are used where they lie.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, the late kit update, the spare cells and the metal-only ECO
- `doc/interface.rst`: ports, registers and the behaviour seen at them
- `doc/integration.rst`: integration notes and the hand-off views
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/runs.rst`: the table of layout runs, with a record of each run that
  decided something; `runs/power_r11.rst` (Power Breakdown of R11),
  `runs/clock_gating.rst` (Clock Gating and Power Runs) and
  `runs/signoff_r13.rst` (Sign-off of R13 and E7) are those of release 1.1,
  and `runs/spare_cells.rst` (Spare Cells and the Revision 2 Metal ECO
  Runs) and `runs/signoff_r14.rst` (Sign-off of R14, E8 and M1) those of
  release 1.2
- `runs/revision3.rst` (Revision 3 and the Second Metal ECO (M2) Runs):
  the bench before the fix, the fix and M2's layout runs
- `runs/release.rst`: the release runs of 1.2, 1.1 and 1.0.1 (Release Runs)
- `eco/rev2/`, `eco/rev3/`: revisions 2 and 3 as patches of the RTL,
  model and bench, and their gate changes from spare types
- `model/README.rst`: reference model, geometry, throughput model and cases
