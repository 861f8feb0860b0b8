=========================
Navsari-DWP Specification
=========================

1. Function
===========

Navsari-DWP remaps the 1280x960 8-bit luma plane of the front camera into
the 512x512 ground view used by lane and free-space detection. The ISP
streams the source plane at 30 frames/s on the pixel clock. The camera DMA
sends a table of ground cells, one for each ground pixel, sorted by source
row. For each cell the block reads the 2x2 source neighbourhood from a ring
that holds the six latest source rows, interpolates it with 1/16-pixel
weights and writes the result into a 16x8 destination tile. A tile leaves on
the tile stream to the vision DMA as soon as its last cell has been written.

The block is implemented flat on sky130hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, four for the source ring and four
for tile staging. The core clock runs at 81 MHz, twice the 40.5 MHz pixel
rate. Ports, formats, registers and the behaviour seen at them are given in
Ports and Registers.

The fixed names of the design are listed below.

===================  ==================================================
Item                 Name
===================  ==================================================
Top module           navsari_dwp
ECO configuration    navsari_dwp_eco
Layouts of 1.6       R17 (frozen, with spares), E11 (kit update on R17)
Spare cells          spare_NN_CELL_K (cluster NN, cell type CELL, copy K), tie spare_NN_tie (conb_1)
Clocks               clk_core (12.345 ns), clk_pix (24.691 ns), clk_reg (40.0 ns)
Resets               rst_core_n, rst_pix_n, rst_reg_n (asserted low, asynchronously)
Modes                func, shift
Parameters           N_LANES = 3 (3 to 5 legal), SCAN_CHAINS = 8
===================  ==================================================

2. Units
========

Each unit is one module. SRAMs, clock gates and synchronizers sit behind
the wrappers dwp_sram_512x32, dwp_clock_gate, dwp_sync and dwp_reset_sync.
The units are listed below.

=================  ==========  ================================================
Unit               Clock       Function
=================  ==========  ================================================
dwp_pix_ingress    clk_pix     Registers the pixel port, packs four pixels to a word, writes row and frame marks
dwp_pix_fifo       both        16-word asynchronous FIFO with Gray pointers, reset as one unit
dwp_ring           clk_core    Writes rows into the ring through port 0, keeps a row tag per slot, releases and drops rows
dwp_cell_ingress   clk_core    Registers the 256-bit beat at the pins, queues beats, splits cells, precomputes addresses
dwp_issue          clk_core    Issue window of N_LANES cells, bank arbiter, row presence, slot-full stall
dwp_slot_cam       clk_core    64-entry tile-slot CAM, free list, slot states, opening order, drain order queue
dwp_lane           clk_core    Neighbourhood assembly from the captured bank words and the bilinear resolve
dwp_staging        clk_core    Merges same-word writes and drives the staging macros through port 0
dwp_drain          clk_core    Reads ready tiles through port 1 and sends them on the tile stream
dwp_regs           both        Register port and configuration (clk_reg), counters and handshakes (clk_core)
=================  ==========  ================================================

3. Data Flow
============

Pixels are packed four to a word in the pixel domain and cross to the core
through the FIFO together with row-end, frame-start and frame-end marks. The
core reads one FIFO word a cycle and writes each stored row into the ring on
port 0 of the ring macros. Cell beats are registered at the pins, queued and
split into cells, and the ring and staging addresses of each cell are
computed before it enters the issue window. An issued cell reads its
neighbourhood on port 1 of the ring macros, one of the N_LANES lanes
interpolates it, and the byte is merged into a staging word and written on
port 0 of a staging macro. The drain reads a ready tile on port 1 of the
staging macros and sends it as 32 beats. The register port holds the
configuration, which the core copies at each frame start, and reads the
core's counters through a snapshot.

A row that ends as its frame ends sends no row-end mark, and a frame start
that meets a waiting frame-end mark takes its place. The core ends an open
row when a frame mark follows a pixel word, by loading a row end into its
word register and reading the mark in the next cycle. A frame boundary then
sends at most a partial word and one mark before the next frame's first
pixel word, which leaves at least one cycle after the earliest frame start,
so a row 0 of one pixel keeps its word.

The core reads a FIFO word each cycle except during the configuration copy
at a frame start, and it spends one more cycle on the row end that it puts
in front of a frame mark after a pixel word. A copy takes at most about 17
core cycles at the nominal clocks: two clk_core cycles to raise the request,
up to three clk_reg cycles to synchronize it and answer, and up to four
clk_core cycles to synchronize the answer and load. A frame start within 64
cycles of the last copy's load, or while the register side is seen in reset,
keeps the last copy and is settled in its own cycle (Ports and Registers,
section 8), so the reads stop for a copy at most once in 81 cycles. The
pixel side writes at most one word a clk_pix cycle, two core cycles, so a
copy adds at most 9 words to the 16-word FIFO. Between copies the core reads
at least two words in three cycles, against one word in two cycles written,
so it empties the FIFO within 54 cycles, before the next copy, even when
every frame is two or three clk_pix cycles long. An assertion fires if a
write finds the FIFO full.

3.1 Source Ring
---------------

The ring holds six rows in four macros, banked by slot parity and word
parity. A row has 320 words at full width, four pixels to a word with the
lowest column in bits 7:0. Rows take the six slots in turn, and the turn
goes on across frame starts. A frame's slot base b is the slot after the
last row below SRC_HEIGHT of the last frame received before it, frames
ignored with enable 0 aside, and is 0 after a core reset. A row that the
frame's end cuts short counts if any word of it reached the core. Row 0 of a
frame therefore replaces the oldest row in the ring. The map is given
below.

==================  ====================================================
Item                Rule
==================  ====================================================
Slot of row r       s = (b + r) mod 6
Bank of word w      {s[0], w[0]}, so bank 2 s[0] + w[0]
Address             (s >> 1) x 160 + (w >> 1)
Words used          480 of 512 in each bank
Unused words        w >= SRC_WIDTH / 4 are not written
==================  ====================================================

Each stored row carries its frame's base. The cell ingress computes a
cell's banks and addresses for slot src_y mod 6, and the issue stage moves
them by the base of the bound frame, which is the same for every stored row
of that frame. It finds a row in the ring by its frame tag and row number.

A 2x2 neighbourhood uses two rows of opposite parity and one word or two
adjacent words of each, so one sample never needs two words of one bank.
Column x+1 and row y+1 are clamped to the last column and row.

3.2 Staging
-----------

The staging memory holds 64 slots of one 16x8 tile each. The map is given
below.

==================  ====================================================
Item                Rule
==================  ====================================================
Bank of column x    b = x >> 2, so bank b holds x = 4b to 4b+3
Address             {slot[5:0], y[2:0]}
Byte lane           x & 3, written under the macro's byte mask
Drain beat k        bank k & 3, address {slot, k >> 2}
==================  ====================================================

Each sample is computed as the bilinear sum given in Ports and Registers,
section 3.3. The weights add to 256, so the rounded result fits in eight
bits without saturation.

4. Pipeline
===========

One pipeline runs from issue to the staging write with a fixed latency and
no stall after issue. Its stages are listed below.

=====  =============  ==========================================================
Cycle  Stage          Work
=====  =============  ==========================================================
0      Issue          Compares, CAM look-up, stall, CAM and free-list update
1      Ring address   Address and enable flops beside each ring macro drive port 1
2      Ring read      Macros read (data after the falling edge), captured beside each macro
3      Crossbar       Captured words go to all lanes, slot number encoded from the match vector
4      Resolve H      Horizontal interpolation
5      Resolve V      Vertical interpolation and rounding
6      Merge          Same-word bytes merged and routed to the staging bank
7      Write          Write flops beside each staging macro drive its pins
=====  =============  ==========================================================

The staging macro writes at the edge that ends cycle 7, so the pipeline
depth is L = 8. The ring is read in cycle R = 2. Two hazard delays follow
from these, for a cell issued in cycle t:

* The drain may read the slot of a close cell from cycle t + L + 1 = t + 9,
  one cycle after the last write has landed.
* A ring row may be overwritten from cycle t + R + 1 = t + 3 after the last
  cell that reads it, one cycle after its last read.

L and R are RTL parameters derived from the stage count, and the two delays
are computed from them. A port-1 read and a port-0 write of one address in
one cycle give undefined read data on this macro, so an assertion in
dwp_sram_512x32 fails on any such pair.

5. Issue Rules
==============

The issue stage looks at the oldest N_LANES cells of the window and issues
the longest prefix, in stream order, whose members:

* agree on one word for each ring bank they use,
* agree on one address for each staging bank they use,
* have both source rows present or passed (Ports and Registers, section 9),
* need no more new slots than are free.

A later cell of the same tile in one group takes the slot that an earlier
lane allocates in that cycle. An orphan (a cell without the open flag whose
tile has no open slot) is part of the prefix, uses no bank and is discarded
at issue. Invalid cells are removed before the window.

The slot-full stall looks up each lane's tile in the CAM and holds their
issue and the ring read enables (the D inputs of the cycle-1 enable flops)
in the same cycle. Address arithmetic is done before the window, except
the move of the ring addresses by the bound frame's slot base (section
3.1), which lies off the issue and stall path, so the issue cycle holds only
compares, the CAM and the stall. The stall drives the
window registers, the CAM and free-list updates and the ring enables only.
The window registers sit behind clock gates whose enable is driven from the
stall, so the net drives tens of gates rather than the window flops themselves.

Within one source row the calibration orders cells in ground raster order
(ground row, then ground column), so consecutive cells mostly share a tile
and lie in nearby source words.

6. Slots, Rows and Frames
=========================

A slot moves through the states listed below.

=========  ==========================================  ======================================
State      Entered when                                Left when
=========  ==========================================  ======================================
free       reset, or the last beat of its tile leaves  an open-flagged cell allocates it
open       allocated                                   its close cell issues, or it is forced closed
closing    close cell issued (or forced close)         L + 1 cycles later
ready      L + 1 cycles after closing                  the drain starts it
draining   the drain sends its first beat              its last beat is accepted
=========  ==========================================  ======================================

The CAM keeps the slots in opening order, so the victim of a forced close is
the oldest open slot. A forced slot follows the same L + 1 rule as a closed
one, since writes of its tile may still be in flight. Tiles enter the drain
queue in the order in which they close.

Each ring slot carries the frame tag and row number of the row it holds.
Rows are stored whole or dropped whole, and a stored row may be overwritten
only after the R + 1 delay of section 4. The rules that release, drop and
count rows and that bind cell tables to pixel frames are visible at the
registers and are given in Ports and Registers, sections 9 and 10.

7. Throughput
=============

Peak throughput is the smaller of N_LANES and four samples a cycle, since a
beat carries four cells and the drain moves four bytes a beat. The sustained
target follows from the source timing below.

=========================================  =================================
Quantity                                   Value
=========================================  =================================
Row period, 30 frames/s, 960 rows          34.72 us
Row period in pixel clocks                 1,406 (1,280 active, 126 blank)
Row period in core cycles                  2,812
Samples a row period at 2.5 a cycle        7,030
Sustained figure per lane                  0.625 samples a cycle
Backlog the ring absorbs                   4 row periods (11,248 core cycles)
=========================================  =================================

The backlog follows from the ring size. Cells of source row y need rows y
and y+1, so they can start once row y+1 is complete and must finish before
row y+6 claims the slot of row y. That leaves four row periods. Because the
slots go on in turn across frame starts (section 3.1), row 0 of a frame
claims the slot of the row received six rows before it, and the four row
periods hold across a frame boundary for any SRC_HEIGHT.

The far-field workload is a ground-plane homography whose densest six
source rows are streamed at the row rate above. The testbench measures the
sustained figure as ISSUED_SAMPLES over ACTIVE_CYCLES on the tiles whose
cells all have src_y on the densest six source rows (447 to 452), so that
they read rows 447 to 453, and prints it as FIGURE sustained_samples_per_cycle, together with FIGURE
resolve_lanes and FIGURE dropped_rows. The limits require at least 0.625
samples a cycle per lane and no dropped row.

Each ring bank serves one word a cycle, so an issue group fits in two
adjacent words of each row. On a far-field row whose cells lie two or more
source pixels apart a fifth lane adds little. A hand count of these rules on
one far-field geometry gives about 2.61 samples a cycle at four lanes and
2.62 at five, so the margin at four lanes is thin and five lanes miss the
per-lane figure. These are estimates.

The reference model (``model/throughput.py``) measured the figure on the
project's far-field geometry before the issue logic was written, and the
testbench's workload run measured the RTL at three and four lanes. The
figures are given below, per lane from the bench where it ran.

=======  ==================  ==================  ===========
Lanes    Model (per cycle)   Bench (per cycle)   Per lane
=======  ==================  ==================  ===========
3        2.605               2.545               0.848
4        2.610               2.609               0.652
5        2.614               not run             0.523 (model)
=======  ==================  ==================  ===========

Three and four lanes meet 0.625 samples a cycle per lane with no dropped
row, so the issue rules were not widened. Five lanes miss the per-lane
figure.

8. Size
=======

The cell estimate by unit for N_LANES = 4 is given below.

==========================================  ========
Unit                                        Cells
==========================================  ========
Pixel ingress and asynchronous FIFO            2,000
Ring control                                   1,500
Cell ingress, beat queue and precompute        6,000
Issue and bank arbiter                         2,500
Slot CAM, free list and drain queue            7,000
Lanes and crossbar (4)                        10,000
Staging write and drain                        3,500
Registers and crossings                        2,500
Clock gates, synchronizers and other           1,000
Total                                         36,000
==========================================  ========

A lane costs about 4,600 cells with its share of the CAM, window, arbiter
and merge in this estimate. Only lane counts that meet 0.625 samples a cycle
per lane with no dropped row are eligible, and among them N_LANES is the one
whose first synthesis comes nearest 36,000 cells. The first synthesis gave
the counts below.

=======  ========  ========  ==================
Lanes    Cells     Flops     Cell area (um2)
=======  ========  ========  ==================
3        43,767    9,106     481,860
4        53,198    9,503     548,278
5        63,930    9,900     626,669
=======  ========  ========  ==================

A lane costs about 9,400 cells in the synthesized netlist, and the slot CAM
about 24,000, so three lanes come nearest the estimate and N_LANES is 3. The
specification's limits carry a planned count of 72,000 cells, which is a
ceiling for the size check and not the estimate.

9. Floorplan
============

The data flows from north to south. Pixel rows enter on the north edge and
fill the ring row, cells enter on the south edge, the lanes sit between the
two macro rows, and tiles leave from the staging row on the south edge.

9.1 Outline
-----------

The outline is fixed at RTL freeze. Its core area is the synthesized cell
area A_cells plus the macro area, over the starting utilization of 46%. The
die adds the core margin on each side and has an aspect ratio of 3:1. With
the core margins m_x and m_y, the core height h follows from
(A / h + 2 m_x) = 3 (h + 2 m_y), where A is the core area, and is then
rounded to whole rows and the width to whole sites.

========================  ====================================================
Quantity                  Value
========================  ====================================================
Macro area                8 x 683.1 x 416.54 um = 2,276,308 um2
A_cells at RTL freeze     473,610 um2 (41,462 cells, RTL of commit a3de9bc)
Core area                 (473,610 + 2,276,308) / 0.46 = 5,978,083 um2
Core margin               5.52 um east and west (12 sites), 5.44 um north and south (2 rows)
Core                      4,243.04 x 1,408.96 um (5,978,274 um2)
Die                       4,254.08 x 1,419.84 um, die_area_um2 6,040,113, ratio 2.996
Plan estimate             448,000 um2 of cells, about 5.9 mm2, 4,200 x 1,410 um
Macro halo                2.76 um east and west, 2.72 um north and south
========================  ====================================================

The figures are those of the floorplan script on the netlist of the layout
run that closed the first full pass. The outline is held in the layout
settings from then on. The standard cells fill about 12% of the row area
outside the macros, because the macros take most of the outline.

9.2 Macro Placement
-------------------

The macros form two rows, the ring row in the north and the staging row in
the south, each made of a west pair and an east pair. The macro's port 1 is
not on one edge. dout1, clk1 and addr1[1:0] are on its top edge, addr1[6:2]
and csb1 on its right edge, and addr1[8:7] on its bottom edge among the
port-0 pins, while the port-0 address and controls are on its left edge.
Each macro therefore gets a channel on both sides, 60 um inside a pair and
30 um at the die edge. The width left for the middle gap follows.

    W - 2 x (30 + 683.1 + 60 + 683.1) = 4,200 - 2,912.4 = 1,287.6 um

The macro columns and orientations are given below. The x positions are
those of the estimated outline. The floorplan script snaps them to the site
grid away from the die edge, so no channel shrinks.

===============  ==============  ===========  ===========
Macro            Column          x (um)       Orientation
===============  ==============  ===========  ===========
Bank 0           west, outer          30.0    MX
Bank 1           west, inner         773.1    MX
Bank 2           east, inner       2,743.8    R180
Bank 3           east, outer       3,486.9    R180
===============  ==============  ===========  ===========

The ring and the staging macros of one bank number share a column.
Mirroring about the horizontal axis puts dout1 on the south side of a ring
macro, facing the capture flops and crossbar in the centre channel, and
din0 on the north side, facing the ring write path. In the staging row the
same mirroring puts din0 and wmask0 on the north side, facing the write
flops in the centre channel, and dout1 on the south side, facing the drain.
The east pairs are turned by 180 degrees instead, so that in both pairs the
addr1 and csb1 edge faces the middle of the die, where the issue logic and
the drain that drive port 1 are placed. The read address and enable flops
of each macro sit at the mouth of the channel on that edge, beside
addr1[1:0], clk1 and csb1. addr1[8:2] lie within 100 um of the far end of
the same edge and are reached along the channel. The side channels are
closed to global placement, so they stay free for these wires, while
legalization and repair may still use them. The floorplan script records
these reasons beside each orientation.

9.3 Channels
------------

The heights of the horizontal bands are derived from the die height H. The
north channel carries the ring's port-0 pins, about 40 nets a macro, and
the outer macro's nets pass the inner one, about 80 routes in all. The south
channel carries the staging read data and its address, about 35 nets a
macro and 70 routes at the widest point. A channel of 40 um inside the core
holds 80 routes on met1 and met3 with a few rows of registers, so both are
given at least 40 um. Each macro row is then moved away from the core edge
by less than 6.9 um, so that the macro's top edge lines up with the routing
tracks above its pins (s in total, below 13.8 um). The centre channel takes
the rest of the height.

    C = H - 2 x 5.44 - 2 x 416.54 - 2 x 40 - s = 486.0 - s um, at H = 1,410 um

The bands are listed below, from south to north, for H = 1,410 um and
before the snap.

==============  ========  ==========================================================
Band            Height    Contents
==============  ========  ==========================================================
Core margin       5.44
South channel    40.00    Staging read data on port 1 to the drain
Staging row     416.54    Staging macros, with the cell input registers, beat queue, precompute, drain and stream pins in the gap
Centre channel  486.04    Ring capture flops, crossbar, lanes, issue and CAM, staging write flops
Ring row        416.54    Ring macros, with pixel ingress, FIFO, registers and their pins in the gap
North channel    40.00    Ring write path on port 0 and the ring's addr1[8:7]
Core margin       5.44
==============  ========  ==========================================================

When A_cells replaces the estimate, H changes and the centre channel takes
the difference, while the north and south channels keep at least 40 um.

9.4 Pins and Layers
-------------------

The pins are placed in the gaps, where no macro blocks the path to their
registers, and keep 20 um from the macros. The pin sides are listed below.

========  =========================================================  =====
Edge      Pins                                                       Layer
========  =========================================================  =====
North     pix_*, reg_*, clk_pix, rst_pix_n, clk_reg, rst_reg_n (93)   met2
South     cell_*, tile_*, clk_core, rst_core_n (310)                 met2
West      scan_en, scan_mode, scan_in[7:0] (10)                      met3
East      scan_out[7:0] (8)                                          met3
========  =========================================================  =====

On the north edge the pins sit beside the pixel ingress and dwp_regs. On
the south edge clk_core sits within 10 um of the die centre line, and the
260 cell-stream pins lie directly below the issue logic. The scan pins sit
within the centre channel's height.

The pin placer found these places from the placement of release 1.0.1
(R11). From release 1.1 on, every signal pin keeps the layer and rectangle
that it has in R11, because the parent's floorplan holds the block's
abstract, and the layout flow fixes them before the pin placer runs.

Signals route on met1 to met4, and met5 carries only the power grid. The
macros' obstructions cover met1 to met4, so no signal crosses a macro, and
the channels carry all connections between the macro rows.

10. Power Grid
==============

The grid is built from the layers listed below.

=====  ==========  ============================================================
Layer  Direction   Use
=====  ==========  ============================================================
met1   horizontal  Rails 0.48 um wide on each standard-cell row
met4   vertical    Straps 1.6 um wide, a power and ground pair every 27.14 um, over the rows
met5   horizontal  Straps 3.2 um wide, a power and ground pair every 27.2 um, across the die
=====  ==========  ============================================================

The met5 straps cross the macros and drop vias onto the vertical met4 sides
of each macro's ring (vccd1 to power, vssd1 to ground). They run to the
west and east edges, where the parent joins them. The block's supply pins
are the whole straps, as the grid generator draws them, but the parent's
feed and the IR analysis are at the strap ends only.

The static IR-drop limit is 3% of the supply on each rail and belongs to
this level alone, 48 mV at the slow corner's 1.60 V. Power and IR drop are
judged at ss_100C_1v60, the corner of the targets. The analysis feeds each
rail only at the two ends of its met5 straps, where the parent joins the
grid, so the drop along met5 is part of the figure. For the analysis each
macro draws 8 mW, 40 mA for the eight at 1.60 V. A strap fed at both ends
with a uniform load drops I R / 8 at its middle. A 3.2 um met5 strap across
4,200 um has R = 0.0285 x 4,200 / 3.2 = 37.4 ohm, so with half of the budget
(24 mV) given to met5 one strap may carry 5.1 mA. The macros alone need
eight straps of each net, and the 27.2 um pitch gives about 51, enough for
about 260 mA in all. This is an estimate. The standard cells' current comes
from the workload's activity, and the static IR analysis decides.

10.1 Power
----------

Power is judged on the workload at ss_100C_1v60 with the macros' 8 mW each
added to their Liberty figures. Release 1.0.1 draws 150.7 mW on its frozen
layout (R11) and 151.6 mW after the kit update (E6). The goals of release
1.1 are 135.6 and 136.4 mW, 10% below each. The split of R11 is given
below (Power Breakdown of R11).

===============================  ========  =====================================
Group                            mW        Recovery in release 1.1
===============================  ========  =====================================
Macros, fixed 8 mW each          64.00     None
Macro clock pins (Liberty)       35.81     Port clock gates (section 11.1)
Registers                        27.22     Clock gates on the storage groups
Clock network                    19.01     Smaller tap trees behind the gates
Combinational logic              4.21      None: too small to pay for resizing
Leakage                          0.49      None
===============================  ========  =====================================

By R11's activity, the port gates stop 14.0 of the 16 macro clock pins'
full-rate edges, which the Liberty prices at 31.4 mW, and the register
gates stop about 95% of the edges at some 4,000 registers, about 13 mW of
register and leaf power. Both are estimates. The macro figure rests on the
typical-only model, which prices a clock edge the same with or without the
chip select, and the gates, their own trees and any hold repair draw some
of it back. Combinational logic draws 4.2 mW, so data-path cells are not
resized for power.

The frozen layout of release 1.1 (R13) draws 104.9 mW and its kit-update
ECO (E7) 105.6 mW. Against R11 the port gates saved 31.4 mW and the
register gates with the smaller tap trees 14.5 mW (Sign-off of R13 and E7).
Without the port gates' share, which rests on the model, R13 would draw
about 136.2 mW.

11. Clocks
==========

The three clocks are mutually asynchronous. They are listed below.

=========  ========  =========  =========================================
Clock      Rate      Period     Tree
=========  ========  =========  =========================================
clk_core   81 MHz    12.345 ns  South centre pin, trunk along the centre channel
clk_pix    40.5 MHz  24.691 ns  Small tree in the north gap
clk_reg    25 MHz    40.0 ns    Small tree in the north gap
=========  ========  =========  =========================================

clk_core rises from its pin through the south gap to the centre channel and
runs east and west along it as a buffered trunk whose buffers are placed by
script. The trunk ends in eight taps, one at the middle of each eighth of
the core width, and each free-running clk_core register takes the tap of
its eighth. The port registers of the cell and tile streams take a port
tree of their own, fed beside the buffer of the tap at their mean position.
The first and last register of each clk_core scan chain are port registers
too, because the scan ports have budgets in func. They lie at the west and
east edges, so the chain ends of each slice take a small tree of their
own, fed beside that slice's tap buffer. On the port tree they would
stretch it across the die.

Every clock gate takes its clock from its tap's input net, ahead of the tap
buffer, and drives a tree of its own (section 11.1). The 16 macro port
gates are the exception. They are taken off the tree before it is built
and are then joined to the leaf net with the nearest pin, so that each
macro port is clocked one gate delay (about 0.3 ns at ss) after the
registers beside it. The tree builder's own macro tree clocked an SRAM more
than a nanosecond ahead of its flops in the first layout runs, which the
cycle-1 address path and the capture flops would not survive.

The tree builder balances each tree on its own. A balance step then
compares the mean late arrival at ss under the root of each tree (tap, port
tree, chain end tree or gate) with the mean of all clk_core registers,
gated ones included. A tree that comes more than 0.08 ns before that mean
gets clkbuf_8 buffers ahead of its first cells, about one for each 0.2 ns,
for up to six rounds. Trees that come late cannot be pulled in. The step
runs after the tree is built, on the placement's parasitics, and again
after global routing, on the routed wires, because from the one to the
other the trees of thousands of registers come about 0.3 ns later than
the small ones. The clock arrival at every port register is held within 3%
of the period (0.370 ns) of the mean at every corner, tighter than the
sign-off limit for a design with macros (3% or 0.5 ns), because the
parent's budgets assume it. The macros have typical-corner timing views
only, so figures that rest on SRAM timing are estimates.

The crossings are listed below. Each is bounded in the constraints by a
maximum delay with no hold check, and the reason is written beside it.

===========================  ===================  ==================================
Crossing                     Clocks               Structure
===========================  ===================  ==================================
FIFO pointers                clk_pix, clk_core    Gray code, two-flop synchronizers
FIFO data                    clk_pix to clk_core  Qualified by the synchronized pointer
Other domain's reset         clk_pix, clk_core    Two-flop synchronizer, FIFO side cleared synchronously
Configuration copy           clk_core, clk_reg    Four-phase request and answer, data held while answered
Counter snapshot             clk_reg, clk_core    Four-phase request and answer, values held while answered
Core in reset                clk_core to clk_reg  Two-flop synchronizer
Reset release                each                 dwp_reset_sync, asserted asynchronously, released over two flops
===========================  ===================  ==================================

11.1 Clock Gates
----------------

Every gate is a dwp_clock_gate, whose latch takes the enable while the
clock is low, and scan_en forces it open in shift. Each enable is the
existing load condition of its registers, so a gated register takes the
same value in every cycle as before. Where a gate serves one entry, its
hold multiplexer is removed. Where it serves several, the entry's own write
condition stays inside. The gated groups are listed below, with their
share of R11's power and the share of cycles in which they hold (Power
Breakdown of R11).

======================================  =========  =====  ================================  ======  =================
Group                                   Registers  Gates  Enable                            R11 mW  Hold
======================================  =========  =====  ================================  ======  =================
Macro port clocks, 8 macros             16 pins    16     The port's chip select            35.81   idle 0.68 to 0.99
Cell ingress beat queue, per entry      808        4      Beat kept at this entry           2.51    0.991
Cell ingress cell queue, per entry      888        8      Column written at this entry      2.80    0.975
Cell ingress split stages A and B       532        1      Pipeline advance                  1.69    0.970
Slot CAM free list                      384        1      A slot is freed                   1.08    1.000
Slot CAM drain order and partial flags  448        1      Any closer pushes                 1.38    1.000
Drain FIFO                              368        1      A beat is pushed                  1.14    0.991
Drain capture                           128        1      Read data captured                0.41    0.977
Counter snapshot, clk_core side         226        1      Snapshot taken                    0.66    1.000
Configuration, clk_core side            32         1      Configuration copy done           0.10    1.000
Configuration and copy, clk_reg side    64         2      Register write; copy answered     0.12    1.000
Ring read capture, per bank             128        4      Capture of the bank's read        0.50    0.873
Issue window, unchanged                 333        3      No stall                          1.13    0.939
======================================  =========  =====  ================================  ======  =================

Of the 9,108 registers, 4,339 are behind gates, 4,006 of them newly, and all
16 macro clock pins are. The drain FIFO and capture have one gate each, so
that every gate drives a tree about as deep as a tap's. With a gate for
each entry, those registers came a gate delay and more after the registers
around them in a layout trial, up to 1.07 ns, and took hold buffers on
every input. The slot CAM's tags and stamps (1,472 registers, 4.53 mW in
R11) stay on the free clock. Behind gates, their clock trees crossed the
CAM's compare logic and raised the global-route overflow there by about 50
tracks, against a target of no more than R11's 37 (Clock Gating and Power
Runs). The port registers stay on the free-running port tree, as do synchronizers,
reset logic, state machines and counters that change most cycles, the
write data registers, which load in every cycle, and the ring's row tags.
The pixel FIFO storage (544 registers at clk_pix, 0.81 mW) is not gated.
clk_pix has no trunk or balance step, and behind sixteen gates the storage
came 0.70 ns after the pixel port registers, against a port skew limit of
0.74 ns for clk_pix.

11.2 Enable Timing at ss
------------------------

The enable must reach the gate's latch before the clock rises at the gate.
Every gate takes its clock from the trunk, ahead of the tap buffer and the
leaf levels, and its registers are balanced to the mean, so the gate is
clocked earlier than the registers around it by its own delay and that of
its tree, about 0.8 to 1.2 ns at ss. An enable therefore has that much less
time than the data input of a register had, less the latch's setup. Most
enables come from registers or from a short decode of a write pointer (beat
queue, cell queue, FIFOs, free list, drain order, capture, snapshot,
configuration), and keep several nanoseconds. The tightest enable is the
issue window's (no stall), which ends the look-up and stall cone of the
issue stage, and its gates sat ahead of the taps in release 1.0.1 already.
The layout flow times these enables as the gates' setup checks at every
stage, and sign-off judges them with the other setup checks. A gated register is clocked with
the free registers, within the balance step's band, so paths out of and
into gated groups keep their budgets.

11.3 Tree Drive and Depth
-------------------------

In R11 the eight tap trees were four to five levels deep below the tap,
with inv_16, clkinv_16 and buf_12 at the last levels, about 114 ps of slew
at the registers at tt, and 849 clock cells drew 19.0 mW. With the gating,
the taps carry the 4,769 free-running registers and the gates 4,339 more,
each on a tree of its own. The tree builder keeps choosing inverters of
drive 12 and 16, under the sign-off limit of 150 ps of clock slew at tt and
a skew bound of 0.15 ns in each tree. The frozen layout of release 1.1
(R13) has 1,262 clock cells: 23 trunk buffers, 44 gates, 119 balance
buffers and 1,076 tree cells, 500 of them inv_12 and inv_16 and 241 buf_12
and buf_16. The cells behind a gate switch only in the cycles that it
opens. Smaller tree cells were not tried, because the gating met the power
goal by a wide margin and the slew limit leaves little room at tt.

12. Scan and Modes
==================

Full scan uses one set of chains per clock domain, so no lockup latch is
needed. The chains are stitched by location after the first global
placement, and no chain ends on a synchronizer's first stage. Each chain
begins and ends on a free-running register, the nearest one in the chain's
order, because a register behind a clock gate can't take a chain end tree.
The chains are listed below.

=======  ========  ===================
Chains   Clock     Scan ports
=======  ========  ===================
0 to 5   clk_core  scan_in[5:0], scan_out[5:0]
6        clk_pix   scan_in[6], scan_out[6]
7        clk_reg   scan_in[7], scan_out[7]
=======  ========  ===================

In test, scan_mode bypasses all reset synchronizers, so the raw reset port
drives the flops, and scan_en enables all clock gates. scan_en is buffered
as a tree. The timing modes are listed below.

=====  =========  =======  ==================================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ==================================================
func   0          0        Each clock at its nominal period
shift  1          1        All clocks at 40.0 ns (25 MHz)
=====  =========  =======  ==================================================

Capture cycles (scan_mode high, scan_en low) have no timing mode of their
own.

13. Constraint Targets
======================

The targets of the Requirements, section 4, apply at the slow corner
(ss_100C_1v60, maximum RC) with 5% on-chip variation, and hold applies also
at the fast corner (ff_n40C_1v95, minimum RC). They are listed below.

==================================  ==========================================
Target                              Value
==================================  ==========================================
Setup uncertainty (3% of period)    clk_core 0.371 ns, clk_pix 0.741 ns, clk_reg and shift 1.2 ns
Hold uncertainty                    0.05 ns
Pixel inputs                        11.0 ns input delay
Cell stream inputs                  6.2 ns input delay
cell_tready output                  5.6 ns output delay
Tile stream outputs                 4.9 ns output delay
tile_tready input                   5.6 ns input delay
Register port                       16.0 ns input and output delay
Port driver and load                sky130_fd_sc_hd__buf_4, 20 fF
Static IR drop                      3% on each rail
Hold buffers                        under 8% of cell area
Starting utilization                46%
==================================  ==========================================

The scan ports have no budget in the Requirements. In shift they are given
16.0 ns each way against the 40.0 ns clock, as the register port is in func.
Port budgets count from the mean clock arrival at the port registers. Each
data port is registered at the boundary, so each budget covers one flop and
its wire.

The transition limit is derived from the core clock and the cells' tables.
In the slow corner's tables the input transition points are 0.22, 0.63 and
1.77 ns, and a lightly loaded nand2_1 takes 0.19, 0.31 and 0.45 ns at them.
A transition of 1.0 ns, 8% of the 12.345 ns period, therefore adds about
0.2 ns to the stage that it drives, which one path can carry a few times.
That limit was tried once at placement (run G6 against G5). It cost 3,874
cells (7.8%) and 3.4% of cell area by the clock tree and gave no setup, so
the design keeps the cells' own 1.5 ns limit. On the routed design of run
R10 at ss_100C_1v60, 99.9% of the functional data pins see under 0.97 ns,
the worst one 1.07 ns, and the scan enable tree 1.34 ns (runs, Slew Limit).

14. Late Kit Update
===================

The late kit update is taken by ECO on the frozen routed database. Macros,
pins and the outline do not move. The update makes the changes listed below,
which a script copies from the installed kit at build time.

=====================================  ==========================================
Change                                 Cells or layers
=====================================  ==========================================
Hold-delay cells banned                dlygate4sd*, dlymetal6s*
Clock delay buffers banned             clkdlybuf4s*
Drive-1 four-input AOI and OAI banned  a22oi_1, a31oi_1, a211oi_1, a2bb2oi_1, o22ai_1, o31ai_1, o211ai_1, o2bb2ai_1
Wire capacitance raised by 12%         met1 to met3, in the technology LEF and the extraction rules
=====================================  ==========================================

The ECO database must hold no banned instance, meet all targets at the
raised capacitance, keep hold buffers under 8% of cell area and change fewer
than 10% of the placed instances (taps, fill and decap excluded). A banned
delay cell could be replaced only by about six drive-1 buffers, so a frozen
design that fixed hold with delay cells could meet neither limit. The
frozen flow's hold repair and clock tree therefore do not use the delay
cells or the clock delay buffers, and fix hold with buffers that the update
keeps. The drive-1 AOI and OAI cells stay in the frozen library, and the ECO
replaces them. Each run from the first placement records the banned
instances and the projected ECO change count. The frozen RTL and scripts
are left as they are, and the ECO has a separate sign-off configuration with
the same limits.

14.1 Capacitance Terms
----------------------

The update raises the capacitance per unit length of met1, met2 and met3 by
12% in three formats, each written at build time from the installed kit by
eco/kit_update.py. The terms that carry that capacitance in each format are
listed below.

===================  ==========================================================
Format               Terms raised
===================  ==========================================================
Technology LEF       CAPACITANCE CPERSQDIST (area, pF per square micron) and
                     EDGECAPACITANCE (fringe, pF per micron of edge) in the
                     LAYER blocks of met1, met2 and met3
Extraction rules     Coupling and fringe columns (second and third) of every
                     OVER, UNDER, OVERUNDER and DIAGUNDER table of Metal 2 to
                     Metal 4, which are met1 to met3 in the rules' numbering
Layer RC settings    The -capacitance value of set_layer_rc for met1, met2 and
                     met3
===================  ==========================================================

The extraction rules number the layers from li1. A DIAGUNDER row keeps its
diagonal capacitance in the third column and zero in the second. Spacing
and resistance columns, the RESOVER tables (spacings and resistance only),
via resistances and set_wire_rc are left alone. The tables of li1, met4 and
met5 are left alone too, even where met1 to met3 is the layer over or under
them, because their terms are the capacitance of li1, met4 or met5 wires.
A met1 to met3 wire thus gains exactly 12%, coupling included, and a wire on
any other layer gains nothing. The script stops with an error when a term
that it must change is missing, and prints each change by file and layer.

14.2 ECO Stage
--------------

The ECO starts from the frozen 6_final database and reads the updated layer
RC settings and, for each corner, parasitics extracted with the updated
rules (maximum for ss_100C_1v60, nominal for tt_025C_1v80, minimum for
ff_n40C_1v95). Every placed cell is locked except the banned ones. Each
banned drive-1 AOI or OAI cell takes the drive-2 cell of the same function,
on its own origin where it fits. A banned delay cell or clock delay buffer
would take a plain buffer, and hold repair would make up its delay. With the
banned cells excluded from every repair, the ECO repairs slew and
capacitance, then setup and hold at both corners. It legalizes only new and
resized cells, destroys the wires of every net whose pins changed or moved,
routes those nets again incrementally, repairs antennas until the check is
clean, and writes fill, the database, DEF, netlist and GDS. The replaced
cells that had to move are written out as the exceptions of the sign-off
configuration's frozen placement.

15. Spare Cells
===============

The frozen layout carries a pool of unconnected spare cells, so that a
functional fix found after the masks are made can be taken by changing
only the metal and via layers. The pool is sized for the changes that a
block of this kind needs late: a fix in the control logic of one unit, such
as the range checks of the geometry registers (Ports and Registers,
section 16), taken as a metal-only change. That change needs 52 gates and
one flop with a reset, all beside the register block. The pool is meant to take a change of about three times
that size at any place in the logic, and several smaller ones.

15.1 Cluster Mix
----------------

The spares are placed in clusters of 22 cells with one tie cell. Every gate,
inverter and buffer has a drive of 2 or more, and no cell is of a type that
the late kit update bans (section 14). The mix of one cluster is listed
below.

==========  =====  ===========================================================
Cell        Count  Use
==========  =====  ===========================================================
inv_2       2      Inversions, and the complement of a decode
buf_2       2      Hold delay on a new short path, or a small load
buf_4       1      A new net with a long route or a large load
nand2_2     2      Decode and AND-OR logic, the most frequent gate of a fix
nor2_2      2      Decode of zero fields and range limits
and2_2      2      Enables
or2_2       1      Enables and set terms
nand3_2     2      Three-input decode, or a nand2 with one input tied high
nor3_2      2      Three-input zero detection, the most frequent gate of a range check
xor2_2      1      Compare and parity
mux2_2      1      Hold or select of a register's next state
a21oi_2     1      Set and clear terms of a flag
o21ai_2     1      Enable and guard terms
dfrtp_2     1      Flop with an asynchronous reset, for a new flag or state bit
dfxtp_2     1      Flop without a reset, for a data stage
==========  =====  ===========================================================

64 clusters are shared out by the density of the logic, one for about 600
logic cells. Logic far from the centre, such as the write flops beside each
macro, is sparse and gets one more cluster for each block of about 530 x 354
um that holds 40 or more logic cells and no cluster by density. The
register block and the pixel ingress hold the control logic behind the
register map and the pixel port, where late fixes are most likely, so each
of the minor clock domains clk_reg and clk_pix has three clusters within
100 um of the median of its registers. That gives 87 clusters on R17. On
R14 it gave 60 gates and 6 flops within 100 um of the register block
against the range checks' need of 52 gates and one flop. The mix follows those gates,
which are mostly two- and three-input decode and buffers for drive-1
sources.

15.2 Placement
--------------

flow/spare_cells.tcl places the pool after detailed placement, so that the
logic is placed as without it. It cuts the core into 16 x 8 bins, counts
the logic cells of each and shares out the 64 clusters by largest
remainder. A bin with several clusters is cut into equal parts along x,
and each cluster goes to the median of its part. The sparse blocks get
their cluster in their fullest bin. Each of the clock domains clk_pix and
clk_reg gets clusters at the median of its registers until three lie
within 100 um of it, and clk_core until one lies within 150 um. A median
inside a keep-out box is taken at the box's nearest edge.

The fresh global route of R13 overflowed at the slot CAM's tags and open
flags and at the second stage of the cell ingress. No spare is placed in
the box of the middle 90% of those registers, widened by 25 um (about 760
x 480 um at the CAM and 290 x 600 um at the cell ingress on R17), and a
cluster whose centre falls there is moved to the nearest edge. A change
inside the CAM's box therefore takes spares from its edge, up to about
240 um away on R17, where the boxes hold 38% of the logic cells. Macros and the soft blockages over the side channels count as
taken sites, so no spare lands there. The script
finds free sites by query of each row's placed cells and blockages, and
keeps one free site on each side of every spare, which the padding of the
tie cells and of the slot CAM allows. The floorplan check in CI holds the
pool's count (64 to 96 clusters) and mix, the ties, the spread (95% of the
logic cells outside the keep-out boxes within 175 um of a cluster, none
farther than 450 um), the
keep-out boxes, three clusters within 100 um of each minor clock domain and
one within 150 um of clk_core's registers, each median taken as above.

15.3 Ties, Scan and Cost
------------------------

Every input of a spare, clock and reset pins included, is tied to the LO
pin of its cluster's tie cell. A spare flop with a reset is thus held in
reset with its output low. One without a reset holds an unknown value until
an ECO connects it, so it serves a data stage and never a state or flag
bit. Outputs are left open. The pool is placed FIRM, so that no later
legalization moves it, and the gates, the tie cells and the tie nets are
marked so that no repair step sizes, buffers or removes them. The flops are
not marked, because the clock tree builder stops on a marked flop, and it
does not take them because their clock pin is tied.

Spare flops are not stitched into the scan chains, because a chain would
need their clock pins on the tree. A spare flop that a metal ECO takes into
use therefore stays outside the chains, and its faults are not covered by
scan.

The pool costs 1,914 spares and 87 tie cells, 17,743 um2 or 4.0% of the
synthesized cell area (run R17). Its inputs never switch, so it adds only leakage to the power.

16. Metal-Only ECO
==================

A metal-only ECO takes a functional change into the kit-update database by
connecting spare cells, and changes only met1 to met4, the vias between
them and the contacts at cell pins. Cells, fill cells, met5 and its vias,
pins and outline stay as they are. The frozen design's RTL and scripts stay
as they are too. The flow of such an ECO is outside the build, and its
scripts and patches run at commit 3aea6db.

16.1 Patch and Reference
------------------------

The change to the RTL, the reference model, the testbench and the cases is
kept as a patch in eco/, which is applied to a copy of the sources. The
patched RTL is synthesized with the frozen design's settings, and that
netlist is the reference of the equivalence check. The patched bench runs
on the patched RTL in the function checks of the ECO's own sign-off
configuration.

16.2 Gate Change and Spare Mapping
----------------------------------

The gate-level change is written by hand from the spare cell types, as a
list of gates with their pins on existing pins or new nets, and of existing
pins that move to a new net. Existing nets are named by a register or gate
pin on them, since registers keep their names and net names do not.

eco/metal_eco.tcl maps the gates in the order of the list. Each gate takes
the free spare of its type nearest to the centre of the existing pins that
it connects to, or to the cluster of a gate it drives or reads when it has
none. The script stops with an error when no spare of a type is left, or when
the nearest one lies more than 400 um from the gate's anchors, so that no
new net needs a repeater. The change is then written again with other types
(a nand3 with one input on the tie's HI pin for a nand2, for example), so
that the mapping stays a readable list. A new flop takes its clock and
reset from the pins of a neighbouring register of the same domain, so that
it sits on the same clock leaf and behind the same reset synchronizer and
scan bypass.

Every net that gains or loses a pin has its wires destroyed. The metal
fill on met1 to met4 is removed, the changed nets are routed again on met1
to met4 by the incremental global route and the detailed router, and the
fill on met1 to met4 is made again. Antenna repair would add diode cells,
so an antenna violation stops the ECO. A net that gains a pin is routed
again whole, a clock leaf included, so the whole design is timed again at
every corner after the change. The met5 fill and straps are not touched. Hold on a new path
is met by the choice of spares and by spare buffers written into the
change, since no cell can be added.

16.3 Checks
-----------

A metal ECO database is judged with the kit update's technology and
extraction rules. Its frozen check holds base layers, pins, pin order and
outline to the database that it changes, with met5 and via4 held, and its
goals are zero cells added, removed, moved or resized and power at most
136.4 mW. Its own check holds every instance to its cell and place and
every spare either as it was or taken. A spare counts as free only while
every input is on its cluster's tie and no output is connected. Every
target of the kit-update database applies too.
