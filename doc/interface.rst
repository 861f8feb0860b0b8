===============================
Navsari-DWP Ports and Registers
===============================

1. Overview
===========

Navsari-DWP takes luma rows on the pixel port and ground cells on the cell
stream, and returns finished 16x8 ground tiles on the tile stream. A
register port sets the source geometry and reads the counters. The three
clock domains are asynchronous, and each has a separate reset. This document
gives what is seen at the ports and registers. The internal structure is
given in the Specification.

2. Ports
========

The ports are listed below. Each data input is registered at the boundary
before any logic, and each data output is driven straight from a flop.

================  ===  =====  ========  ==================================================
Port              Dir  Width  Clock     Description
================  ===  =====  ========  ==================================================
clk_core          in   1                Core clock, 81 MHz
rst_core_n        in   1                Core reset, asserted low asynchronously
clk_pix           in   1                Pixel clock, 40.5 MHz
rst_pix_n         in   1                Pixel reset, asserted low asynchronously
clk_reg           in   1                Register clock, 25 MHz
rst_reg_n         in   1                Register reset, asserted low asynchronously
pix_data          in   8      clk_pix   Luma sample
pix_line_valid    in   1      clk_pix   High for each pixel of a row
pix_frame_valid   in   1      clk_pix   High from the first row of a frame to the last
reg_req           in   1      clk_reg   Request, held until reg_ack
reg_we            in   1      clk_reg   1 for a write, 0 for a read, held with reg_req
reg_addr          in   12     clk_reg   Byte address, bits 1:0 ignored
reg_wdata         in   32     clk_reg   Write data, held with reg_req
reg_ack           out  1      clk_reg   One-cycle acknowledge
reg_rdata         out  32     clk_reg   Read data in the ack cycle, zero otherwise
cell_tdata        in   256    clk_core  Four 64-bit cells, cell 0 in bits 63:0
cell_tvalid       in   1      clk_core  Beat valid
cell_tready       out  1      clk_core  Beat accepted, low in core reset
cell_tlast        in   1      clk_core  Last beat of a cell table
cell_tuser        in   1      clk_core  First beat of a cell table
tile_tdata        out  32     clk_core  Four pixels, lowest x in bits 7:0
tile_tvalid       out  1      clk_core  Beat valid, low in core reset
tile_tready       in   1      clk_core  Beat accepted
tile_tlast        out  1      clk_core  Beat 31 of a tile
tile_tuser        out  13     clk_core  Tile index [10:0], partial [11], first beat [12]
scan_en           in   1                Scan shift enable, 0 in functional use
scan_mode         in   1                Test mode, 0 in functional use
scan_in           in   8                Scan chain inputs (chains 0 to 5 clk_core, 6 clk_pix, 7 clk_reg)
scan_out          out  8                Scan chain outputs, 0 in the RTL
================  ===  =====  ========  ==================================================

The clocks run at the rates in the table, in any phase to each other, and
every bound in this document holds at those rates.

Both streams follow AXI4-Stream. A beat is transferred in a cycle in which
tvalid and tready are both high. tvalid does not wait on tready, and the
payload is held while tvalid is high and tready is low. cell_tready may fall
in any cycle, whether or not a beat is offered.

3. Cell Stream
==============

3.1 Cell Format
---------------

A beat carries four cells, and cell k of a beat occupies bits 64k+63 to 64k.
Cells are taken in stream order, cell 0 of a beat first. The fields of a
cell are listed below.

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
10:0     tile      Destination tile, tile_row x 32 + tile_col (tile_row 0 to 63, tile_col 0 to 31)
17:11    offset    {y[2:0], x[3:0]} inside the 16x8 tile
32:18    src_x     Unsigned 11.4 fixed point, integer xi in bits 32:22, fraction fx in bits 21:18
42:33    src_y     Integer source row y
46:43    src_fy    Row fraction fy
47       open      First cell of its tile in table order
48       close     Last cell of its tile in table order
49       valid     0 for a padding cell, which is ignored
63:50    reserved  Zero, ignored
=======  ========  ================================================================

A cell is legal only with xi < SRC_WIDTH and FIRST_ROW <= y < SRC_HEIGHT.
The result of an illegal cell is undefined.

3.2 Tables
----------

A cell table starts with a beat that has cell_tuser high and ends with the
beat that has cell_tlast high. The source must obey the rules below, and the
result is undefined where it does not, except that the slot rules of
section 11 hold for any table.

* Cells are sorted by src_y, nondecreasing.
* The first cell of a tile in table order carries open, and the last carries
  close.
* A tile that a table opens receives exactly one cell for each of its 128
  pixels in that table, so a legal table has at least 32 beats. A full table
  covers all 2,048 tiles of the ground view.
* A table contains at least one valid cell.
* A new table starts only after the cell_tlast beat of the previous one, and
  the beat after a cell_tlast beat has cell_tuser high.

Within one source row, the order of cells changes only the timing and the
order of tiles on the tile stream, forced closes aside. The calibration uses
ground raster order there (the Specification, section 5).

3.3 Resolve
-----------

The neighbourhood of a cell is A = P(xi, y), B = P(x1, y), C = P(xi, y1) and
D = P(x1, y1), with x1 = min(xi + 1, SRC_WIDTH - 1) and
y1 = min(y + 1, SRC_HEIGHT - 1), where P is a pixel of the frame that the
table is bound to (section 10). The sample is

    (A (16 - fx)(16 - fy) + B fx (16 - fy) + C (16 - fx) fy + D fx fy + 128) >> 8.

A pixel of a dropped row reads as zero. The sample is written to byte
x = offset[3:0] of row y = offset[6:4] of its tile.

4. Tile Stream
==============

A tile leaves as 32 beats in raster order, four pixels to a beat. Tiles are
not interleaved. The beat fields are listed below.

====================  ==============================================================
Field                 Value on beat k (0 to 31)
====================  ==============================================================
tile_tdata[8i+7:8i]   Pixel x = 4 (k & 3) + i of tile row k >> 2
tile_tuser[10:0]      Tile index, on every beat
tile_tuser[11]        Partial flag, on every beat of a tile that was forced closed
tile_tuser[12]        First-beat flag, high on beat 0 only
tile_tlast            High on beat 31 only
====================  ==============================================================

Tiles leave in the order in which they closed, by their close cells or by
a forced close (section 11). In a tile that is not partial, each byte is
the sample of its cell. In a partial tile the bytes that no cell wrote
before the force are unspecified. While tile_tvalid is low, the other tile
outputs carry no meaning.

5. Pixel Input
==============

pix_data is sampled at each rising edge of clk_pix at which pix_line_valid
is high. pix_line_valid must be low while pix_frame_valid is low. The rules
below define frames and rows.

* A frame starts at the rising edge of pix_frame_valid and ends at its
  falling edge.
* A row is a run of pixels with pix_line_valid high. Rows are numbered from
  0 at the start of their frame.
* Rows below FIRST_ROW or at or above SRC_HEIGHT are discarded uncounted.
* Pixels past SRC_WIDTH in a row are ignored. A row shorter than SRC_WIDTH
  leaves the missing pixels unspecified.
* A frame that ends with fewer than SRC_HEIGHT rows ends early (section 9).
* After a pixel reset, the pixel logic waits for pix_frame_valid low before
  it accepts a frame.

Blanking of any length is allowed. The throughput target assumes a row
period of 1,406 pixel clocks and no vertical blanking. The pixel port has no
back-pressure, and the FIFO behind it cannot overflow at 40.5 MHz.

A frame starts for the core at the rising edge of clk_core at which the
core reads its frame-start mark from the FIFO. This moment is called the
frame start below. While the FIFO holds no earlier word, the frame start
comes more than 2 clk_pix cycles plus 3 clk_core cycles, and at most 3
clk_pix cycles plus 5 clk_core cycles, after pix_frame_valid rises.

6. Register Map
===============

The registers are listed below. Addresses are byte addresses. Reads of
unmapped addresses return zero. Writes to read-only or unmapped addresses
are ignored and still acknowledged. Bits outside the listed fields read as
zero and ignore writes.

=====  ==============  ======  ==========  ===========================================
Addr   Name            Access  Reset       Fields
=====  ==============  ======  ==========  ===========================================
0x000  ID              RO      0x44575003  Constant
0x004  CONTROL         RW      0x0         [0] enable
0x008  SRC_WIDTH       RW      1280        [10:0] source width in pixels, a multiple of 4 from 8 to 1280; a write of another value is rejected (section 16)
0x00C  SRC_HEIGHT      RW      960         [9:0] source height in rows, 2 to 960; a write of another value is rejected (section 16)
0x010  FIRST_ROW       RW      0           [9:0] first source row stored in the ring
0x014  STATUS          RO      0x0         [0] core in reset, [1] a table is bound, [2] enable in use by the core, [3] geometry write rejected (section 16)
0x020  DROPPED_ROWS    RO      0           Rows dropped (section 9)
0x024  OVERFLOW_TILES  RO      0           Forced closes (section 11)
0x028  ORPHAN_CELLS    RO      0           Orphan cells (section 11)
0x02C  STALL_CYCLES    RO      0           Cycles in which the head cell was held by the slot-full stall
0x030  SKIPPED_FRAMES  RO      0           Pixel frames passed over at binding (section 10)
0x034  ISSUED_SAMPLES  RO      0           Issued cells that resolve a sample, orphans excluded
0x038  ACTIVE_CYCLES   RO      0           Core cycles in which the head cell is bound and both its rows are passed
=====  ==============  ======  ==========  ===========================================

STATUS[0] reads 1 in a read whose edge 0 comes three clk_reg cycles or more
after rst_core_n falls, while it is still low, and 0 in one whose edge 0
comes four clk_core plus three clk_reg cycles or more after it rises. A read
in between may return either.
STATUS[1] is high from the binding of a table until its last cell has
issued. STATUS[2] is the enable of the configuration that the core applied
at its last frame start, which is the configuration it kept if that frame
start skipped the copy (section 8). STATUS[3] and the range checks of
SRC_WIDTH and SRC_HEIGHT are given in section 16. FIRST_ROW is not checked,
and the block's behaviour with FIRST_ROW at or above SRC_HEIGHT is
undefined.

Parts with earlier revisions of the register map read another ID. For
software that meets them, their differences from this map are listed below.

=======================================  ======================  ======================
Item                                     ID 0x44575001           ID 0x44575002
=======================================  ======================  ======================
Out-of-range SRC_WIDTH or SRC_HEIGHT     Stored as written       Rejected as here
STATUS[3]                                Reads 0                 As here
Short row 0 after a short gap            First word can be lost  First word can be lost
Row 0 of a waiting table after a cut     Dropped and counted     Dropped and counted
=======================================  ======================  ======================

On the earlier IDs the first word of row 0 can be lost when row 0 is
shorter than four pixels and pix_frame_valid was low for only one or two
clk_pix cycles before it, and a table that waits after a frame cut by a
pixel reset finds its row 0 dropped and counted in DROPPED_ROWS.

7. Register Protocol and Latency
================================

The master raises reg_req with reg_we, reg_addr and reg_wdata, and holds all
four until reg_ack. reg_ack is high for exactly one clk_reg cycle, and
reg_rdata carries the read data in that cycle and zero in all other cycles. The
master lowers reg_req in the cycle after reg_ack and keeps it low for at
least one cycle before the next request. Only one request is outstanding at
a time. While reg_req is low, reg_we, reg_addr and reg_wdata may take any
value, and the block ignores them.

The latency is counted in clk_reg cycles from the first rising edge at
which reg_req is high (edge 0). The bounds are listed below.

=================================================  ===============================
Access                                             reg_ack in the cycle starting at
=================================================  ===============================
Any write                                          edge 1, 2 or 3
Read of ID, CONTROL, geometry or unmapped          edge 1, 2 or 3
Read of STATUS or a counter                        edge 64 at the latest
=================================================  ===============================

A read of STATUS or a counter takes a snapshot from the core (section 12).
The handshake crosses two synchronizers each way and takes about eight
clk_reg cycles at the nominal clocks. While the core is in reset, the read
is answered without a snapshot, within a few cycles.

A request held across the end of a register reset is taken at the third
rising edge of clk_reg after rst_reg_n rises, or at the fourth if the rise
comes within the setup time of the first. That edge counts as edge 0 for the
bounds above, so a write or a read without a snapshot is acknowledged in the
cycle starting at the fourth to seventh rising edge after rst_reg_n rises. A
write taken in this way is applied over the reset values. A request whose
reg_ack the reset cuts short is carried out again if the master still holds
it.

8. Configuration Copy
=====================

The configuration (CONTROL, SRC_WIDTH, SRC_HEIGHT and FIRST_ROW) is held in
the clk_reg domain. At a frame start the core requests a fresh copy. The
register side captures all four registers in one clk_reg cycle and answers,
and the core loads the copy and then goes on reading the FIFO. The copy
takes at most about 24 core cycles while the register side is out of reset.
The frame whose start asked for the copy is received with it, unless a
pixel reset abandons the copy (section 13).

A frame start that comes less than 64 core cycles after the core loaded a
copy, with the register side out of reset since that load, takes the same
copy again and requests none. Only a frame that follows one shorter than
about 64 core cycles can start so soon, or the first frame after a pixel
reset that abandoned a copy (section 13), which the core still loads. A
write that lands after the capture of a copy is therefore in the copy of
the first frame that starts 64 core cycles or more after that copy was
loaded.

A frame that starts while the copied enable is 0 is ignored. None of its
rows is stored or counted, and no table binds to it.

A write that lands in the clk_reg cycle of the capture is in that copy or
in the next one (the order is free). A sequence of writes can therefore be
split between two frames. The geometry also applies to the cells of a
table that is still issuing against an earlier frame, so results are
undefined when it changes while a table is bound. To change the geometry,
software holds the cell source at a table boundary, waits until STATUS[1]
reads 0, writes enable 0, waits until STATUS[2] reads 0, writes the
geometry, writes enable 1 last and then releases the cell source. It reads
STATUS after each write to SRC_WIDTH or SRC_HEIGHT and writes enable 1 only
when STATUS[3] reads 0 (section 16).

While the register side is in reset, the core does not wait for it. A
frame start that finds the register side in reset skips the copy, and the
frame is received or ignored with the configuration that the core loaded
last. Such a frame start, like one that takes a recent copy again, is
settled in one core cycle. After a core reset with no copy loaded yet, that is the reset values,
with enable 0. STATUS[2] follows the kept configuration, so after a skipped
copy it can read 1 while CONTROL reads 0. Software that wants the frames
after a register reset processed writes the configuration again before the
next frame start, which it may do from the first clk_reg cycle after the
reset.

A register reset that falls while a copy is under way never loads the reset
values or a mix of two configurations. If the reset comes before the
register side has captured the copy, or before the capture has reached the
core, the core abandons the copy and keeps the configuration it loaded
last. Otherwise the core loads the copy, which holds the configuration as
written before the reset.

The core sees both edges of rst_reg_n through synchronizers, so a frame
start near a register reset can go either way. The outcomes are listed
below for a reset that falls at time t_f and rises at time t_r, both counted
from the frame start and negative before it, with Tcore and Treg the periods
of clk_core and clk_reg. Where no row applies, either the last
configuration or the copy is correct.

====================================================  ================================================
Condition                                             Configuration of the frame
====================================================  ================================================
t_f <= 4 Tcore + 2 Treg and t_r >= 2 Tcore - 2 Treg   The one that the core loaded last
t_f >= 6 Tcore + 3 Treg                               The copy, as written before the reset
t_r <= Tcore - 3 Treg                                 The copy, with the reset values and later writes
====================================================  ================================================

At the nominal clocks these bounds are t_f <= 129 ns and t_r >= -55 ns,
t_f >= 194 ns, and t_r <= -108 ns.

The handshake completes after a reset of either side, so no reset leaves the
request or the answer stuck, and the next frame start after the register
side leaves reset takes a fresh copy.

9. Rows
=======

Rows take the six ring slots in turn, and the turn goes on across frame
starts. Row r of an enabled frame f takes slot (b + r) mod 6, where the
frame's base b is the slot after the last row below SRC_HEIGHT of the last
frame received before f, frames ignored with enable 0 aside, and b is 0
after a core reset. A row that a frame's end cuts short counts if any word
of it reached the core, which a pixel reset leaves free. Row 0 of a frame therefore takes the slot of
the oldest row in the ring. A row with FIRST_ROW <= r < SRC_HEIGHT is
written to its slot if that slot is free or released. Otherwise the row is
dropped whole. The choice is made once per row, before its first word is
written. A frame that starts 256 frames, or a multiple of 256, after the
frame of a table that has not yet issued its last cell stores no row: no
table can bind to it (section 10), and its rows are dropped and, by the rule
below, not counted.

A stored row (f, r) is released once no read of it is in flight and one of
the conditions below holds.

* The head cell's (bound frame, src_y) is later than (f, r), meaning its
  frame is later than f, or it is f and src_y > r.
* The table bound to f has issued its last cell.
* f is older than the frame being received, and no table is bound to f. A
  table that binds later binds to the frame being received or a later one
  (section 10).
* A table waits for its frame (section 10). A waiting table reads no row
  stored before its frame starts, so every row in the ring is released for
  it, and row 0 of its frame finds its slot free unless a read is still in
  flight.

A row (f, y) is passed once the core has received it completely or f has
ended. A cell issues only when both its rows are passed, and a passed row
that is not in the ring reads as zero.

A dropped row is counted in DROPPED_ROWS only if its frame is bound to a
table or is the successor of the last bound frame, since a table can still
bind to that frame. Rows of other frames are discarded uncounted.

A frame ends early when its frame-end mark comes before SRC_HEIGHT rows, or
when a pixel reset or a FIFO clear interrupts it. Each row from the first
one not completely received up to SRC_HEIGHT - 1, rows below FIRST_ROW
excepted, is then passed and dropped, and counted under the rule above. A
row already dropped at its start is counted once. The cells bound to that
frame issue and read zeros for those rows.

10. Frame Binding
=================

Each enabled pixel frame receives a tag at its frame start. A table is
bound to one frame when its first valid cell reaches the head of the issue
window, and its cells read rows of that frame only. The binding rules are
listed below.

* The first table after a core reset binds to the first frame whose frame
  start comes after the binding moment. No frame counts as skipped for it.
* A later table binds to the successor of the frame that the previous table
  was bound to, even if that frame has already started. It is bound from
  its binding moment, whether or not that frame has started, and STATUS[1]
  reads 1 from then.
* If the successor has already lost a row (a counted drop) or has already
  ended, the table binds instead to the first frame that starts after the
  binding moment. SKIPPED_FRAMES counts each frame passed over.

The successor of a frame is the next frame that receives a tag. Frames
ignored because enable was 0 receive no tag and are not counted as
skipped. SKIPPED_FRAMES takes the frames passed over at a binding one per
core cycle from the binding on, so a read within that many cycles of the
binding can show part of them. A table may stay bound for any number of
frames, for instance while cell_tvalid or tile_tready is held low, and its
cells still read rows of its own frame. A table that waits for its frame holds its cells, so the beat
queue fills and cell_tready falls until the frame starts.

A table waits only when it binds to the first frame that starts after its
binding moment (the first and third rules). For the release of rows, a
waiting table counts as bound to the frame that it waits for, although that frame has no tag yet. No other table can read a
row that is stored before the waiting table's frame starts, so these rows
are released (section 9). After a frame cut by a pixel reset, a table that
passed over the cut frame therefore finds row 0 of its own frame stored,
and no row of that frame is dropped for want of a slot. STATUS[1] and the
counting of dropped rows take the table as bound only from its frame start,
so a frame that it passed over still counts its dropped rows as the
successor of the last bound frame.

11. Slots, Forced Close and Orphans
===================================

The block keeps up to 64 tiles open. A cell with the open flag allocates a
free slot for its tile. If its tile already has an open slot, it uses that
slot, which legal tables do not need. A cell without the open flag must find
an open slot of its tile. If it does not, it is an orphan, which is
discarded at issue, produces no sample and is counted in ORPHAN_CELLS. A
cell with the close flag closes the slot, and the tile is sent once its
writes have landed.

When a cell needs a new slot and none is free, no later cell issues in that
cycle. If that cell is the head, the issue stage is held and STALL_CYCLES
counts the cycle, including cycles of a forced close.

A forced close takes place when the head cell needs a new slot and every
slot is open, with none closing, ready or draining. The oldest open slot,
by the order in which the slots were opened, is then closed. Its tile is
sent with tile_tuser[11] set and takes its place in the tile order at the
cycle of the force. OVERFLOW_TILES counts it. Later cells of that tile
without the open flag become orphans.

12. Counters and Snapshot
=========================

The seven counters live in the core domain. They are 32 bits wide, wrap
around, ignore writes and are cleared only by a core reset. The events are
listed below.

==============  =========================================================  =============
Counter         Event                                                      Most a cycle
==============  =========================================================  =============
DROPPED_ROWS    A counted dropped row (section 9)                          960
OVERFLOW_TILES  A forced close                                             1
ORPHAN_CELLS    An orphan discarded at issue                               N_LANES
STALL_CYCLES    A cycle in which the head is held by the slot-full stall   1
SKIPPED_FRAMES  A frame passed over at binding                             1
ISSUED_SAMPLES  An issued cell that resolves a sample                      N_LANES
ACTIVE_CYCLES   A cycle with the head bound and both its rows passed       1
==============  =========================================================  =============

A read of a counter or of STATUS copies all counters and STATUS[2:1] in one
core cycle, so the values of one read, and of reads served by one snapshot,
belong to a single core cycle. STATUS[3] is not part of the snapshot
(section 16). An event in the same core cycle as the
snapshot may be in the value or not (the order is free). While the core is
in reset, STATUS[0] reads 1 and all counters and STATUS[2:1] read zero
without a snapshot.

13. Resets
==========

Each reset acts on its domain, except at the pixel FIFO, which is
cleared as one unit by either reset. No port accepts a transfer while the
logic behind it is in reset. The effect of each reset alone is listed
below.

===========  ======================================  ============================================
Reset        During the reset                        After it ends
===========  ======================================  ============================================
rst_core_n   cell_tready and tile_tvalid low. Ring,  cell_tready rises after the core leaves
             slots, window, queues, FIFO and         reset. Cell beats are accepted and
             counters cleared, bindings lost.        discarded, uncounted, until one with
             A tile in progress is abandoned.        cell_tuser high. FIFO words are discarded
                                                     until a frame start, which also takes a
                                                     fresh configuration copy. The next tile
                                                     starts with tile_tuser[12].
rst_pix_n    Pixel inputs ignored. FIFO cleared.     The core discards FIFO words until a
             The core ends the frame in progress     frame start. The pixel logic waits for
             early at once (section 9).              pix_frame_valid low, then takes the next
                                                     frame.
rst_reg_n    reg_ack low. Configuration returns      A request held across the end of the reset
             to its reset values. Counters and the   is taken after it (section 7). The next
             core's copy are kept. Frame starts      frame start takes a fresh copy, which holds
             keep the core's copy (section 8).       the reset values, with enable 0, unless the
                                                     configuration was written again first.
===========  ======================================  ============================================

The other ports keep working during a reset of one domain. Cells bound to
a frame that a pixel reset ends finish with zero rows. The FIFO is cleared
as one unit by either reset, so a frame whose pix_frame_valid rises within
eight clk_pix cycles after rst_pix_n or rst_core_n rises may be received or
ignored (the order is free), and a later one is
received. The bound is that of the nominal clocks, because the pixel logic
may write only after the FIFO's clear has crossed to clk_core and back.
A counter read that is waiting for its snapshot when the core enters reset
returns either zero or a snapshot taken before the reset.

After rst_core_n rises, cell_tready rises at the third rising edge of
clk_core, or at the fourth if the rise comes within the setup time of the
first.

A pixel reset that falls while the configuration copy of a frame start is
under way abandons the copy, and that frame is ignored as one with enable
0. The copy ends at most 3 clk_pix plus 29 clk_core cycles after
pix_frame_valid rises, and a reset near its end may do either (the order is
free).

A read of STATUS or a counter that is waiting for its snapshot when
rst_reg_n falls loses that snapshot and is not answered during the reset.
If the master still holds reg_req, the read is taken again after the reset
(section 7) and answered from a new snapshot, which includes the events
counted during the reset. A read that the master drops during the reset is
not answered.

The core stops reading the FIFO during a configuration copy, which takes at
most about 24 core cycles, and skips the copy while the register side is in
reset. A register reset of any length therefore leaves the pixel path
running. The FIFO holds 16 words, about 1.5 us of pixel data, and an
assertion fires in simulation if it overflows.

rst_core_n and rst_pix_n must be held low for at least two clk_pix cycles
(50 ns), and rst_reg_n for at least two clk_reg cycles. A shorter core reset
can be missed by the pixel side of the FIFO, which would then keep writing
while the core side was cleared.

With scan_mode high, all reset synchronizers are bypassed and the reset
ports drive the flops directly. In functional use scan_mode and scan_en are
low.

14. Shared Resources and Order
==============================

The outcome where requests meet on one address or resource is listed below.
Where the order is free, either outcome is correct.

=========================================  =================================================
Meeting                                    Outcome
=========================================  =================================================
Two lanes, one ring bank, different words  The later cell in stream order waits for a later cycle
Two lanes, one ring bank, one word         One read serves both
Two lanes, one staging word                Bytes merged into one masked write
Two cells, one staging byte                Not in a legal table, undefined
More new slots needed than free            The group ends before the first cell that finds no free slot
Two cells of one tile in one group         The later cell uses the slot the earlier one allocates
Drain read and write of one slot           Not in one cycle, the slot is read from t + 9
Ring write and read of one row             Not in one cycle, the row is overwritten from t + 3
Counter event and snapshot, one cycle      Free
Configuration write and capture            This copy or the next, free
Table binding and frame start, one cycle   Binds to that frame or the next, free
Row choice and slot release, one cycle     Row stored or dropped, free
Successor's first drop and binding         Bound or skipped, free
Counter read and core reset                Zero or a snapshot from before the reset, free
Counter read and start of rst_reg_n        A new snapshot after the reset, if still requested
Register request and end of rst_reg_n      Taken at the third clk_reg edge after the reset
Configuration copy and start of rst_reg_n  Copy from before the reset, or the last one kept
Frame start and edge of rst_reg_n          Bounds in section 8, free between them
Pixel reset and configuration copy         Frame ignored, or received and ended early, free near the copy's end
=========================================  =================================================

The cycle figures t + 9 and t + 3 count from the issue of the last cell that
writes the slot or reads the row.

15. Receiver Rules
==================

The tile receiver must keep the rules below.

* A beat with tile_tuser[12] high starts a tile. If it arrives before the
  tile_tlast beat of the previous tile, the receiver discards that fragment.
  A core reset alone cuts a tile short in this way.
* A tile with tile_tuser[11] set is partial, and the bytes that no cell
  wrote are unspecified.
* The tile index is on every beat, so a receiver can check each beat.

After a core reset alone, the frame in progress is lost, because the core
waits for the next frame start. The cell source may go on with its table,
whose remaining beats are accepted and discarded up to the next cell_tuser
beat, or it may start the next table at once.

16. Geometry Write Checks
=========================

A write to SRC_WIDTH is in range when its field [10:0] is a multiple of 4
from 8 to 1280, and a write to SRC_HEIGHT when its field [9:0] is from 2 to
960. Only the field is judged, and the bits above it are ignored, so a
SRC_WIDTH write of 0x800 (field 0) is out of range and one of 0x1500 (field
1280) is in range. An out-of-range write is rejected. The geometry
registers therefore never hold a value outside these ranges, and no frame
start can copy one.

Every write, in range or not, is acknowledged within the bounds of section
7. An out-of-range write leaves the register and the configuration copy as
they were. STATUS[3] is set by such a write and cleared by an in-range
write to SRC_WIDTH or SRC_HEIGHT and by the register reset. Writes to
CONTROL, FIRST_ROW, read-only and unmapped addresses, and core and pixel
resets, leave it unchanged. The reset values of the geometry registers are
in range.

STATUS[3] is held in the clk_reg domain and is not part of the core
snapshot. A STATUS read still waits for its snapshot as in section 12, and
its bit 3 carries the flag as it stands when the read is answered. Only one
request is outstanding at a time, so that is the value after every write
acknowledged before the read was taken. A STATUS read answered without a
snapshot, while the core is in reset, returns bit 0 set and bit 3 as in a
read with a snapshot.

The outcomes where a geometry write meets another event are listed below.

=============================================  ==========================================================
Meeting                                        Outcome
=============================================  ==========================================================
Out-of-range write and configuration capture   The copy holds the kept value, whichever comes first
In-range write and configuration capture       This copy or the next, free (section 8)
Write held across the end of rst_reg_n         Taken as in section 7 and judged like any other write
STATUS read held across the end of rst_reg_n   STATUS[3] reads 0, because no write is acknowledged first
STATUS read and start of rst_reg_n             Taken again if still requested, STATUS[3] reads 0
=============================================  ==========================================================

A write held across the end of a register reset is applied over the reset
values, so an out-of-range one leaves SRC_WIDTH at 1280 or SRC_HEIGHT at
960, and sets STATUS[3]. A request raised in the first or second clk_reg
cycle after rst_reg_n rises is taken at the same edge as a held one
(section 7), and a STATUS read taken there reads STATUS[3] as 0. The register
reset clears STATUS[3], and core and pixel resets leave it.

A STATUS read that is waiting for its snapshot when the core enters reset
returns STATUS[2:1] as zero or from a snapshot taken before the reset, and
STATUS[0] as 1 or 0, each as in section 13 (the order is free). Its
STATUS[3] is the flag as it stands when the read is answered, in every
case. The bounds of section 7 hold in every case.

STATUS[3] is one flag for both registers, so a rejected write to one is no
longer shown once the other is written in range. Software therefore reads
STATUS after each geometry write (section 8).
