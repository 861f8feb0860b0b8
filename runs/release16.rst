.. ===========================================================================
.. release16.rst            Release 1.6 frame order fix and layout runs
.. ===========================================================================

==============================================
Release 1.6 Frame Order Fix and R17 and E11
==============================================

Release 1.6 mends two faults in which the order of frames was judged from
a number of bounded width (Design Review, RM-4 and RM-8), and takes the
fix into a new layout, R17, and its kit-update ECO, E11.

1. The Frame Order Faults
=========================

The run faults gained two sequences (``tests/cases/faults``, 24 in all).
Their first messages on release 1.5's RTL (commit ``2a8c9be``) are listed
below. Each fails in the same way at five lanes, in a copy of the bench
with N_LANES 5, and the other 22 sequences pass.

======================  ==========================================================
Sequence                First message on release 1.5
======================  ==========================================================
held_table_264_frames   tile index 300, beat 9: data expected bfbb2d48 got 170ca558,
                        and the 22 beats after it; the 92 samples after the pause
                        are those of row 5 of frame 256, whose tag repeats frame 0's
skip_32800_frames       SKIPPED_FRAMES expected 32800 (0x8020), got 32767 (0x7fff)
======================  ==========================================================

In held_table_264_frames (16 x 6, FIRST_ROW 5) a one-tile table on row 5
binds to frame 0, and the cell source holds cell_tvalid low after nine
beats while 264 frames of six rows pass. Every later row 5 finds slot 5
held by frame 0's row and is dropped, counted only in frame 1, the
successor. In skip_32800_frames (8 x 2) a second table passes over 32,800
frames with no row. The sequences need a pause of the cell stream inside a
table, which the model, the generator and the bench's driver now carry
(``pauses.hex``); every earlier case file came out unchanged.

On the mended RTL (commit ``1754b6b``) all 24 sequences pass at three and
five lanes, and all twelve runs of the bench pass. The faults run grew from
3.95 to 9.16 ms of simulated time, about 17 s in the sign-off bench. The
workload's sustained figure stays at 2.545 samples a cycle at three lanes
and 2.611 at five (the copy of the bench), with no dropped row.

2. The Fix
==========

The ring never takes the order of two frames from their 8-bit tags. A row
counts as older than the frame being received once a frame has started
after it was stored (one flag a slot), and every row counts as older than a
bound frame that has not started (from the issue stage's lead). Tags are
compared only for equality. A frame start removes the rows that carry the
tag it hands out, unless a table that has not issued its last cell is bound
to a frame with that tag; that frame then stores no row, since no table can
bind to it (Ports and Registers, section 9).

The issue stage keeps the receiver's lead over the bound frame in three
bits, saturating at 3, since the binding and the count of drops need only
-1 to 2. The frames passed over are counted apart in 32 bits, modulo 2^32
as SKIPPED_FRAMES wraps, and the count still left to add to SKIPPED_FRAMES
is 32 bits wide. Two assertions tie the count to the tags and to the lead.

The lead can fall below -1 only after a table with no valid cell, which
Ports and Registers, section 3.2, rules out. Its saturation at -4 is
therefore the one branch of dwp_issue.sv that the bench does not reach, and
bit 2 of the lead's increment, which is set only there, is survivor 95 of
the control draw of mutants.

3. R17 and E11
==============

R17 and E11 were built and signed off from a fresh clone of ``e77aa87``
with an empty build folder and HOME: ``make eco`` (3.7 min), then ``make
signoff SIGNOFF_ARGS=--record`` with ``make handoff handoff-check`` beside
it, and ``make check-overflow``. The hand-off check passed 70 of 70. The
verdicts were:

::

    SIGNOFF PASS navsari_dwp: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS navsari_dwp-eco: 30 passed; not applicable: lock, levels, faults, record

The own checks passed on both (scan shift through the 8 chains, the reset
checks on the RTL and the netlist, the limits, the SRAM slew and the ECO's
check), and ``make check-overflow`` gave 21 tracks on R17 and 25 on E11.
CI (``.ci/run`` on a fresh clone of ``e77aa87`` with an empty HOME) passed
in 23.4 min beside the record run. A build of the same RTL in the working
checkout gave the same final stage report, as the pinned thread counts
promise. The floorplan (die,
rows, pins, macros) equals R16's, rebuilt from ``45e6b6b``
(``scripts/compare_floorplan.py``). The main figures are listed below,
against R16 and E10 of release 1.5.

============================================  =========  =========  =========  =========
Figure                                        R16        R17        E10        E11
============================================  =========  =========  =========  =========
Setup, func, ss_100C_1v60 (ns)                +1.013     +1.031     +0.920     +0.806
Hold, func, ff_n40C_1v95 (ns)                 +0.079     +0.108     +0.120     +0.119
Power on the workload, ss_100C_1v60 (mW)      104.0      105.2      104.7      105.9
Port-register skew of clk_core, ss (ns)       0.149      0.180      0.154      0.217
Clock slew at registers, tt (ps)              100.1      104.7      104.4      109.8
Hold buffers (% of cell area)                 1.57       2.11       1.94       2.36
Overflow, routed afresh (tracks)              6          21         5          25
Cell area (um2)                               589,027    591,894    591,361    593,410
Synthesized cells                             38,438     38,572
Spare clusters, spares                        89, 1,958  87, 1,914  kept       kept
============================================  =========  =========  =========  =========

Setup, hold and power rest on the SRAM's typical-only model and are
estimates. The ECO adds 392 cells (0.77% of the placed instances) and
resizes none, since R17 holds no drive-1 AOI/OAI cell; the ECO's own timer
reads +0.611 ns of setup at ss against the sign-off command's +0.806. On
R17 the worst setup path at ss runs in lane 0 (vertical_fraction_y_q to
result_value), and the worst hold at ff is the input pix_data[4] into the
pixel ingress.

The overflow rose from 6 to 21 tracks with the new placement; all of it
lies in one column of global-route cells at x of about 1,450 um, the west
edge of the logic beside the slot CAM's stamps (y 460 to 520 um), within
the limit of 37. The spares' spread now reaches 430 um for the farthest
logic cell, against the limit of 450.

The clock insertion delay of clk_core at ss, read from the hand-off
models' clock tree paths, is 4.49 to 5.14 ns on R17 and 4.64 to 5.32 ns on
E11, against 4.16 to 4.75 ns on R16, rebuilt from ``45e6b6b`` with its
hand-off views for this comparison; clk_reg's is 0.78 to 1.50 ns against
0.26 to 0.89 ns. The clock balance starts from a mean latency of 4.30 ns
against R16's 4.07 and delays every tree to the trees of the two taps west
of the centre, which hold most of the slot CAM. Why those trees, and
clk_reg's, are longer was not traced. A parent that does not advance its
clock at the block now misses the tile outputs' 4.9 ns budget by up to
0.24 ns on R17 and 0.42 ns on E11 (integration notes, Use of the Views).

Mutants gave 30 of 30 and 18 of 20. The survivors are bit 2 of the issue
stage's lead increment (section 2) and the ring's occupied bit set on
every word of a row, of the kind of MU-6, which was not traced further.
Coverage is 99.20% of lines and 97.95% of branches; the branches below
release 1.5's 98.15% include the lead's saturation at -4. The power
groups of R17 are in the README.
