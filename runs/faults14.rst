.. ===========================================================================
.. faults14.rst             Release 1.4 fault fixes and layout runs
.. ===========================================================================

===============================================
Release 1.4 Fault Fixes and the R15 and E9 Runs
===============================================

Release 1.4 mends five faults of release 1.3's RTL and one eased slew
waiver (Design Review, RT-1 to RT-5 and FO-1), and takes them into a new
layout. The patches of register-map revisions 2 and 3 were first applied
to rtl/, tb/, model/ and tests/ (commit ``5c0f57e``), so that the RTL of
1.3 became the base of the new layout and its bench the base of the new
run. The faults were then given bench sequences that fail on that RTL, the
RTL was mended and reviewed, and R15 and its kit-update ECO E9 were built
from it.

1. The Bench Before the Fix
===========================

The run faults holds 13 sequences generated from the reference model
(``tests/cases/faults``), each with its own geometry and enable, written
during its core reset, its cell_tvalid and tile_tready duty, and its tiles
and counters from the model. To keep the bench at twelve runs, pixel_rows
now carries rebind after a full reset, as frames carries borders. The run
takes 4.8 s in the simulator on release 1.3's RTL and 4.2 s mended. Its
first messages on release 1.3's RTL (commit ``5c0f57e``, three lanes) are
given below.

==========================================  ===================================================
Sequences                                   First message on release 1.3
==========================================  ===================================================
stale_free_entry_65_tiles_close1 and 2      missing tile beats: 2048 of 2080 received
                                            (ORPHAN_CELLS 127)
stale_free_entry_66_tiles_close1            cell stream stalled: 56 of 2112 beats taken,
                                            OVERFLOW_TILES 0 where 1 is expected
stale_free_entry_65_tiles_close3 and 4      fail at five lanes only (a copy of the bench at
                                            N_LANES 5)
release_padding4to12_random_blank7_gap100   tile data differ, DROPPED_ROWS 44
release_gaps_rows43_43_random_padding4      tile data differ, DROPPED_ROWS 21
ring_boundary_height13 and 14_7_frames      tile data differ, DROPPED_ROWS 3 and
                                            SKIPPED_FRAMES 3
short_frames_64_enable1 and enable0         dwp_pix_fifo: write into a full FIFO, 3.1 us into
                                            the burst
==========================================  ===================================================

Three inputs differ from the faults as first found. The ring boundary
runs seven frames with seven tables, since a seventh frame with no table is
the successor of the last bound frame and counts its dropped rows under
section 9. The release input with four padding cells after each valid cell
fails on release 1.3 only in some clock phases, and the one with a 20%
cell_tvalid duty did not fail at all; both stay in the run as found, beside
variants with 4 to 12 padding cells and a 100-cycle gap between frames, and
with four padding cells at the 20% duty, which fail in every phase tried
at three and five lanes. The short-frame sequences check the port after
the burst with a normal frame and its table, which pass on release 1.3, so
only the FIFO's assertion fails them there.

The model was changed with the bench: ring slots go on in turn across frame
starts, a sequence must be safe whether the turn counts the stored rows or
every row received below SRC_HEIGHT, each cell's issue is bounded by the
cell before it and by its beat's spacing, and a row of an older frame that
no table can bind to counts as released by the order of the FIFO. Each
change has a model test that was seen to fail on the old rule. The cases of
pixel_rows and rebind are unchanged.

2. The Fixes and their Review
=============================

Each fix is listed in the Design Review with its failing case. After the
first fixes (commit ``8be3a35``) all twelve runs of the bench of 1.3 passed,
with 2.545 samples a cycle on the far-field workload and no dropped row. A
review of the fixes from their RTL and the two specifications, with its own
simulations, found one more fault and six smaller items (RM-1 to RM-7).
RM-1, RM-5, RM-6 and RM-7 are mended, RM-3 by a copy window of 64 cycles
and a frame start that keeps the last copy while the register side is in
reset, and RM-4 by an assertion. A first window of 128 cycles for RM-3 made
the rst_reg run's trials, which start a frame about 1.2 us after a copy,
take the previous copy, and failed 25 checks of that run, so the window
stays at 64 cycles, above the 51 that a copy of 17 cycles needs.

The mutant check of the mended RTL with this bench caught 27 of 30 and 18
of 20. Four more sequences in the run faults and a floor on the workload's
sustained figure catch four of the survivors: a row bit of the third cell
of a beat (a frame with FIRST_ROW 64 and cells on rows 64 to 66 in every
beat position), bit 4 of one slot's open stamp (88 tiles with 23 forced
closes), bit 2 of the skipped-frame count (tables offered after 7 and 13
empty frames) and a conflict compare that splits lanes reading one ring
word (the sustained figure falls to 1.547 against the floor of 2.475, the
throughput model's 2.605 less 5%). The fifth sets a slot's occupied bit
where it is already set and no port can show it (Design Review, MU-6).
The check then caught 30 of 30 and 19 of 20, with 99.19% of lines and
98.11% of branches.

The review measured the path to the ring address flops at -0.80 ns in
synthesis (+3.51 ns before), with ideal clocks and no repair. The layouts
below meet it, and it is not among the worst paths of either sign-off run.

3. Layout Runs
==============

Each run below was made in the working checkout with the project's pinned
threads (eight for the layout, four for the ECO). The figures are those of
the flow's final report (setup at ss_100C_1v60, hold at ff_n40C_1v95), of
the ECO's own timer for E9, and of ``signoff run --only slack,electrical``
where named.

======  ===========  ===================================  ===============  ==============  ===========  =============
Run     Commit       Change                               Setup (ns)       Hold (ns)       Placed       Overflow
======  ===========  ===================================  ===============  ==============  ===========  =============
R15a    ``8be3a35``  first layout of the mended RTL       +1.096           +0.094          49,718       not measured
R15b    ``0b717a3``  the SRAM view copy at 0.5 ns         +1.123           +0.138          50,565       not measured
R15     ``be55316``  the review's fixes, spare domains    +1.775 (sign-    +0.127 (sign-   50,328       98 tracks
                                                          off +1.713)      off +0.099)
E9      R15          kit update ECO                       +1.294 (sign-    +0.144 (sign-   50,453       101 tracks
                                                          off +1.353)      off +0.137)
======  ===========  ===================================  ===============  ==============  ===========  =============

Two checks of the floorplan failed on the way, both in the spare pool and
both because the slot CAM's keep-out box grew. On R15a the CAM's box was
about 670 x 430 um and held 30% of the logic cells, whose spares lie at the
box edge by the keep-out rule, so 95% of all logic lay within 186 um of a
cluster against the 175 um of the Specification, section 15.2. The 95%
figure now counts the logic outside the boxes (125 um on R15a, 99 um on
R15), and the farthest cell of all is still held to 450 um. On the next
placement the median of clk_core's registers fell inside the CAM's box and
no cluster lay within 150 um of it, so the placer now gives clk_core its
cluster at the box edge, as it does for the minor domains. Release 1.3's
RTL placed in the same flow failed the old spread figure too (197 um).

The SRAM address and mask pins were held only by the library's default
limit on R15a. With the view copy at 0.5 ns the worst of them at ss is
0.304 ns on R15 and 0.310 ns on E9 by the sign-off reports (``make
check-sram-slew``).

The global route made afresh overflows by 98 tracks on R15 and 101 on E9,
against the target of 37, where release 1.3's RTL placed and routed in the
same flow gave 19. Of the 98 edges over capacity on R15, all but a few lie
between x 1,700 and 2,200 um and y 500 and 600 um, and the nets named in
them are the slot CAM's tag bits (299 mentions) and open flags (24). That
placement puts the tag registers in a ring about 660 x 430 um around the
compare logic, and the tag nets cross the ring's middle. It is the
sensitivity of the CAM's placement recorded in Global-Route Overflow at the
Slot CAM. No placement setting was changed for it, and the detailed route
of both layouts is clean. The target stays missed and listed.

4. Sign-off
===========

A whole trial run on R15 from the working checkout passed every check but
the record. Both layouts were then built and signed off from a fresh clone
of ``b937752`` with an empty build folder and HOME, by ``make eco`` and
``make signoff SIGNOFF_ARGS=--record`` with ``make handoff handoff-check``
beside it; their DEFs were identical to the working checkout's. The
verdicts were:

::

    SIGNOFF PASS navsari_dwp: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS navsari_dwp-eco: 30 passed; not applicable: lock, levels, faults, record

================================  ==========================  ==========================
Figure                            R15                         E9
================================  ==========================  ==========================
Setup at ss, hold at ff (ns)      +1.713, +0.099              +1.353, +0.137
Power (mW)                        103.94                      104.64
Port skew of clk_core at ss (ns)  0.167                       0.193
Clock slew at tt (ps)             96.9                        104.1
IR drop, worse rail               0.282% (4.51 mV)            0.284% (4.54 mV)
SRAM address and mask slew at ss  0.298 ns                    0.310 ns
Mutants, lines, branches          30 of 30, 19 of 20, 99.19%, 98.11% (same RTL and bench)
================================  ==========================  ==========================

The own checks passed on both, and the hand-off check 70 of 70. E9 was then
judged with the release bars (Release Runs, Release 1.4).

5. Not Checked
==============

- The early-end count of RM-1 and the next row's wrap of RM-5 are held by
  the review's own simulation of the ring and by reasoning, not by a bench
  run. The FIFO bound of the Specification, section 3, was simulated by
  the review at the nominal clocks only (eleven frame patterns, eight
  clk_reg phases, FIFO at most 10 of 16 words).
- The frame-tag wrap of RM-4 is not simulated; the assertion only reports it.
- No placement setting was tried against the overflow of R15 and E9.
- The proof of release 1.1's clock gates against release 1.0.1's RTL
  (``tools/gating_equiv.mk``) no longer holds and is not run: on the
  mended RTL it ends not equivalent for the slot CAM and undecided for
  dwp_regs, dwp_cell_ingress and the top.
- The metal-only ECOs M1 and M2 were not built again; they belong to
  commit ``3aea6db``.
- The sign-off command judges the SRAM address and mask pins against the
  design's 1.5 ns; ``make check-sram-slew`` stands in for the 0.5 ns.
