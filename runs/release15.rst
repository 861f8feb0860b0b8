.. ===========================================================================
.. release15.rst            Release 1.5 tag wrap fix and layout runs
.. ===========================================================================

=========================================================
Release 1.5 Frame Tag Fix, Overflow Runs and R16 and E10
=========================================================

Release 1.5 mends two faults at the wrap of the 8-bit frame tag (Design
Review, RM-4 and RM-8), meets the global-route overflow target that
release 1.4 missed, and takes both into a new layout, R16, and its
kit-update ECO, E10.

1. The Frame Tag Faults
=======================

The run faults gained four sequences (``tests/cases/faults``, 21 in all).
Their first messages on release 1.4's RTL (commit ``7d26274``) are listed
below. Each fails in the same way at five lanes, in a copy of the bench
with N_LANES 5.

======================================  ======================================================
Sequence                                First message on release 1.4
======================================  ======================================================
tag_wrap_first_row5_fillers_4px_rows    tile index 203: data expected ab582c6d got 5e5fc261
                                        (64 checks, tiles of frames 257 and 259), with the
                                        assertion "bound rows with different slot bases"
tag_wrap_first_row3_fillers_no_rows     tile index 203: data expected c171e871 got 73759b75
long_pause_150_frames                   cell stream stalled: 40 of 96 beats taken,
                                        SKIPPED_FRAMES 0 where 150 is expected
long_pause_300_frames                   DROPPED_ROWS 18 where 6 is expected, SKIPPED_FRAMES 44
                                        where 300 is expected
======================================  ======================================================

A shorter input, with one full frame at slot base 0, one cut frame and
about 260 frames after it, fires the assertion on release 1.4 but reads the
right tiles, because the issue stage ORs the bases of the bound rows and
0 | 1 is the new frame's base. The tag wrap sequences therefore leave old
rows whose base has a bit that the later frame's base lacks. The input as
first found needs writes to CONTROL and FIRST_ROW within a sequence, which
the sequence format does not carry, and was not added.

On the mended RTL (commit ``cc84350``) all 21 sequences pass at three and
five lanes, and all twelve runs of the bench pass. The faults run takes
4.9 s in the simulator, against 4.4 s before. The workload's sustained
figure stays at 2.545 samples a cycle with no dropped row.

2. Overflow at the Slot CAM
===========================

With the mended RTL and release 1.4's flow, the layout routed afresh
overflowed by 136 tracks, 108 of them on met2. The edges over capacity lie
at x 1,800 to 2,300 um and y 400 to 700 um, inside the slot CAM, and the
named nets on them are the CAM's tag and open registers (275 and 49
mentions) among buffered and synthesized nets. A picture of the placed
cells shows the 704 tag registers in a ring about 600 um across, with the
2,112 compare gates of the three lanes packed inside it, so every tag bit
crosses the ring to its compare gates. The placer's routing estimate saw
that area at 1.19 times its aim and swelled no cell.

The trials below were placed and routed in copies of the checkout at four
threads, and their overflow was measured by routing the finished layout
afresh (``make check-overflow``). Setup is clk_core at ss from the stage
summary after global route.

====  ===========================================================  ========  ========
Run   Change against G8                                            Overflow  Setup
====  ===========================================================  ========  ========
G8    none (eight threads)                                         136       +1.169
G9    two sites of padding on the two logic levels behind the      88        +0.976
      CAM registers, one on the registers
G9b   G9, placement seed 2                                         107       +1.325
G10   timing-driven placement off                                  178       +0.649
G11   one site of padding over three logic levels                  156       +0.801
G12   the tag and open registers of each entry held in an 8 x 8    597       +1.102
      array over the CAM's area
G13   the placer's routability aim 0.9 and inflation exponent      84        +1.112
      coefficient 4
G14   G9 and G13, placement seeds 1, 2 and 3                       8, 434,   -0.334,
                                                                   4         -0.178,
                                                                             +1.001
G14f  G14 with the clock balance fix, seeds 1, 2 and 3             10, 11,   +0.949,
                                                                   4         +0.938,
                                                                   +1.001
====  ===========================================================  ========  ========

Padding alone (G9) or the placer's swelling alone (G13) took about a third
off the overflow. The array of G12 spread the CAM's compare logic among
other units, which then filled the gaps between the entries, and the
broadcast look-up nets crossed the whole array. Both padding and swelling
together (G14) cleared the CAM, but two of its three draws lost timing and
took 8,840 and 10,147 hold buffers. Their logs showed one tree of clk_core
read at a latency of 0.000 ns in every round of the tree balance, which
therefore put four delay buffers ahead of it in each of six rounds. The
tree builder had rooted that tree on a bufbuf cell, which the balance
script did not follow, so it found no register below it. The script now
follows bufbuf cells, counts every register's clock pin, and leaves a tree
with no register found as it is (commit ``0cac2e9``). With the fix the
three draws gave 10, 11 and 4 tracks with normal hold buffering (G14f).
G14's settings were kept (commit ``f810564``).

3. Slew at the Test Ports
=========================

The first layout with G14's settings at eight threads overflowed by 10
tracks, but sign-off's electrical check failed on three select pins of the
reset bypass muxes, at 1.62 ns against the 1.5 ns limit at ss. They sit on
the net of scan_mode, which runs about 2 mm from the west edge to the middle
of the logic behind one buffer at the port. The repairs leave the nets of
ports under case analysis alone. The steps taken, each judged by sign-off's
slack and electrical checks on both layouts, are listed below.

========================================================  =================================================
Change                                                    Sign-off slew at ss, frozen / kit update
========================================================  =================================================
Repairs aim 20% under the limit (SLEW_MARGIN)             passes / scan_mode pins at 1.527 ns
ECO repair as well, with ports under case analysis        passes / scan_mode pins at 1.527 ns
Repair of case-analysis ports before legalization         scan_mode 1.659 ns, scan_en level 2 at 1.63 ns
As above, with a repeater at least each millimetre        passes / passes (setup +1.468 / +1.260 ns)
The same flow after the RW-1 and RW-2 fix                 25 SCE pins at 1.558 ns / passes
Scan enable leaf groups within 200 um                     passes / passes (setup +1.013 / +0.920 ns)
========================================================  =================================================

The repair of case-analysis ports alone moved scan_en's input buffer next to
its port, so its 2 mm wire then fed the second level of the scan enable
tree. Repeaters each millimetre (``flow/case_ports.tcl``, 284 buffers in
257 nets) cured both test ports. After the RTL change of RW-1 and RW-2 the
placement moved, and one leaf group of the scan enable tree, cut from the
column order, held pixel FIFO and CAM free-list flops 800 um apart behind
one buf_4. Leaf groups now end at 200 um from their first load (478
buffers at level 1), and both layouts pass.

4. R16 and E10
==============

R16 and E10 were built and signed off from a fresh clone of ``3625372``
with an empty build folder and HOME: ``make eco`` (3.8 min), then ``make
signoff SIGNOFF_ARGS=--record`` with ``make handoff handoff-check`` beside
it. The hand-off check passed. E10's sign-off passed, but the frozen part
stopped at once, because the two makes copied the frozen layout's final GDS
to the name that sign-off reads at the same moment (``cp: cannot create
regular file ... final.gds: File exists``). ``make eco`` now makes that copy
itself (commit ``f022798``). R16's sign-off was then run again alone in the
same clone. The verdicts were:

::

    SIGNOFF PASS navsari_dwp-eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS navsari_dwp: 29 passed; not applicable: lock, frozen, levels, faults, record

The own checks passed on both (scan shift through the 8 chains, the
reset checks on the RTL and the netlist, the limits, the SRAM slew and the
ECO's check), and ``make check-overflow`` in the same clone gave 6 tracks
on R16 and 5 on E10. The main figures are listed below, against R15 and E9
of release 1.4.

============================================  =========  =========  =========  =========
Figure                                        R15        R16        E9         E10
============================================  =========  =========  =========  =========
Setup, func, ss_100C_1v60 (ns)                +1.713     +1.013     +1.353     +0.920
Hold, func, ff_n40C_1v95 (ns)                 +0.099     +0.079     +0.137     +0.120
Power on the workload, ss_100C_1v60 (mW)      103.9      104.0      104.6      104.7
Port-register skew of clk_core, ss (ns)       0.167      0.149      0.193      0.154
Clock slew at registers, tt (ps)              96.9       100.1      104.1      104.4
Hold buffers (% of cell area)                 1.83       1.57       1.90       1.94
Drive-1 AOI/OAI cells (banned by the kit)     132        0          0          0
Overflow, routed afresh (tracks)              98         6          101        5
Cell area (um2)                               584,517    589,027    585,719    591,361
============================================  =========  =========  =========  =========

Setup and hold rest on the SRAM's typical-only model and are estimates.
R16 has 0.7 ns less setup margin than R15. Its worst path at ss runs in
lane 2 (vertical_fraction_y_q to result_value), and its worst hold at ff is
the input cell_tdata[39] into the cell ingress. Why the lane lost margin
was not traced. R16 holds no drive-1 AOI/OAI cell, so the kit update's ECO
resizes nothing and adds 594 cells for timing and the kit's capacitance.
Mutants gave 29 of 30 and 19 of 20. The survivors are u_drain.push_q
without its reset, which MU-5 shows no port can see in functional use, and
the ring's occupied bit set on every word of a row, of the kind of MU-6,
which was not traced further. Coverage is 99.19% of lines and 98.15% of
branches.
