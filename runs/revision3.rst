.. ===========================================================================
.. revision3.rst            Revision 3 bench, RTL and M2 runs
.. ===========================================================================

=============================================
Revision 3 and the Second Metal ECO (M2) Runs
=============================================

Register-map revision 3 fixes defect PI-1 of the pixel ingress and PI-2 of
the row release (Ports and Registers, section 17), and M2 takes it into
M1's database from the spare pool (Specification, section 16.4). The bench
was given the failing sequences first, then the RTL was patched, and M2 was
built from the patch. Each layout run below ran in the working checkout at
four threads over a kept build folder, and each replaced the one before.

1. The Bench Before the Fix
===========================

Runs pixel_rows and rebind hold the sequences of Design Review PI-1 and
PI-2. They were run with ``signoff run --only`` on the frozen RTL (commit
``e204b36``), and gave the same verdict and first message on revision 2's
RTL. Each failing sequence of pixel_rows also fires the ingress assertion
"word formed while another waits".

=========================  ===========  =====================================================
Run                        Sequences    Failing on revisions 1 and 2
=========================  ===========  =====================================================
pixel_rows (seed 1)        133          23, such as ``end_last3_gap1_lead0_row0_1px``: tile
                                        index 0 data expected 5f5f5f5f, got 5a5a5a5a
rebind (seed 1)            4            3, such as ``b_stores_1_row_ends_by_reset``: tile
                                        index 0 data expected adadadad, got 00000000
=========================  ===========  =====================================================

The same run found PI-3: ``reset_idle_rise5_lead0_row0_1px`` stalled the
cell stream (40 of 64 beats taken), because a frame rising five clk_pix
cycles after rst_pix_n rises was ignored. Section 13 is corrected to eight
cycles, and the sequence is now ``reset_idle_rise9_lead0_row0_1px``, which
passes on every revision. The verdicts were the same with seeds 2 and 3 and
with core periods of 10, 11.1 and 13 ns.

The coverage and mutant checks cannot judge a bench with a failing run, so
on revisions 1 and 2 they stay open (signoff/pending). Measured on a
configuration with the ten other runs, the frozen design kept 99.37% of
lines, 98.26% of branches, 29 of 30 mutants and 19 of 20 control mutants,
the same mutants as with the twelve runs before.

2. The RTL Fix
==============

On the first revision 3 RTL all twelve runs passed but rebind. The release
of every slot while a table waits used the issue unit's state directly, and
the state leaves the wait at the same edge at which row 0's first word
becomes visible, while the release is registered one cycle earlier. The
waiting state is now registered like the release, which covers that cycle.

The mutants check of the revision 3 draw then caught 28 of 30 and 19 of 20.
Survivor 31 took a waiting frame-end mark as sent: the mark was lost and a
later frame start ended the frame in every sequence. Two sequences in
which a frame ends early and no frame follows now catch it (commit
``e0ee6e6``). Survivors 32 (u_drain.push_q without its reset, as MU-5) and
99 (a slot's occupied bit set again on later words, as MU-6) remain.

3. M2 Layout Runs
=================

The ECO's own timer gives the figures below, on M1's database with the kit
update's rules.

=====  ======  ==================  ============  ===================================================
Run    Spares  Setup ss (ns)       Slew / cap    Change
=====  ======  ==================  ============  ===================================================
M2a    33      -1.209 (-7.520)     2 / 1         first change, release ORed at released_q's D pins
M2b    34      -1.045 (-6.864)     0 / 0         release ORed at the one functional load of each flop
M2c    34      +0.298              0 / 0         FIFO hold formed from registers, one gate to the load
M2d    35      +0.298              0 / 0         waiting state registered in a second spare flop
M2e    35      +0.298              0 / 0         antenna violations cured by metal bridges alone
=====  ======  ==================  ============  ===================================================

M2a failed on the released_q paths: the OR sat behind the deep release
logic, whose nand3_1 then drove a 250 um wire to the nearest free or2
(u_ring.receive_frame_q[0] to u_ring.released_q[5], -1.21 ns). The paths
from released_q start with 4.7 ns of slack, so M2b moved the OR behind each
flop. M2b then failed from u_ring.word_kind_q[0] to
u_pix_fifo.out_word_q[18] (-1.04 ns), because the new FIFO hold was formed
from the word register's buffered load term and added 3.6 ns to the FIFO's
load enable. In M2c the hold is formed from the FIFO's output register and
the row-open flag alone and joins the load enable in one or2, and the
row-open flag takes the clk_core leaf nearest its spare (leaf 161, 41 um).
M2d takes the registered waiting state of section 2 on leaf 123, 27 um
from its spare.

On M2d the router cured one of six antenna violations by putting a diode
(ANTENNA_287) in place of a filler, and ``make check-rev3`` failed its
metal-only check on four instances. M2e lets the router cure them with
metal bridges alone, and the script now stops if the router changes the
instance count. M1's route needed no diode and is built as before; its DEF
came out byte for byte equal.

In M2e the spares lie 4 to 249 um from their anchors, and the worst slack
at the pins that the change drives is +5.261 ns setup at ss and +0.340 ns
hold at ff. The timer reads setup +0.298 ns at ss and hold +0.140 ns at ff
over the whole layout, as on M1, no limit violation, and 0 cells added,
removed, resized or moved. ``make check-rev3`` passed: every instance of M1
in its cell and place, 35 spares taken and 1,901 kept, all eight chains
shifted with 0 wrong, and no unknown control output after each reset on the
revision 3 RTL and on M2's netlist. ``make equiv-rev3`` and ``make
equiv-rev3-synth`` proved both netlists equal to the revision 3 RTL, and
``make check-rev3-exhaust`` stopped with ``no spare dfrtp_2 left for
extra_flag_87`` before any routing.

The two spare flops are not on a scan chain. The gates that only they
observe, and the inputs that only they control, hold about 40 of the
design's 404,000 uncollapsed stuck-at pin faults (0.01%), counted from the
change's pins. No ATPG was run.

4. Sign-off of M2
=================

``make signoff-rev3 SIGNOFF_ARGS=--record`` on commit ``5a365b2`` ended
``SIGNOFF PASS navsari_dwp-rev3: 31 passed; not applicable: levels,
faults, record`` in 40.2 min (DRC 39.5 min of it), and its own checks
passed. The main lines of its report are below.

======================================  ===================================================
Figure                                  M2 (``--record``)
======================================  ===================================================
Power on the workload, ss (estimate)    105.67 mW (clock 15.63, macros 68.60)
Setup, func, ss / tt / ff               +0.579 / +3.552 / +4.597 ns
Hold, func, ss / tt / ff                +0.367 / +0.216 / +0.128 ns
Setup and hold, shift, ss / ff          +16.883 / +0.128 ns
clk_core port-register skew, ss         0.211 ns (tt 0.092, ff 0.070)
Clock slew at registers, tt             115.1 ps
IR drop, worse rail (estimate)          0.29%, 4.61 mV
Cells added, removed, moved, resized    0, 0, 0, 0
Mutants, all / control                  29 of 30, 19 of 20
Lines, branches                         99.38%, 98.30%
Bench                                   12 of 12 runs, pixel_rows 135 of 135
======================================  ===================================================

Setup and hold equal M1's to the picosecond, because M1's worst paths do
not pass through the change. Routed afresh, M2 overflows by 20 tracks
(``make check-overflow``, against 37), where M1 read 31.

The function checks of R14, E8 and M1 were run with the new bench, each
with ``signoff run --only lock,design,bench,coverage,mutants`` and its own
``--out``. Each ended SIGNOFF PARTIAL with bench, coverage and mutants
open under their rows of signoff/pending and nothing else failing:
pixel_rows fails 23 of 135 sequences and rebind 3 of 4 on each. Their
layouts were rebuilt from a fresh clone of release 1.2 (``677a8f5``) in an
empty build folder. The three DEFs are byte for byte equal to those of
commit ``5a365b2``, and the three GDS streams are equal once the dates of
their library and structure headers are zeroed.

5. The Spare Pool After M1 and M2
=================================

The pool of R14 holds 1,936 spares. The table below gives the spares of
each cell that M1 and M2 took, from the spare lists of their ECO runs, and
those left free after M2. ``make check-rev3`` found every spare either as
it was or taken, and the free counts after M1 equal those that the ECO
script printed on M1's database (ECO-0033).

==========  =====  =======  =======  ==========
Cell        Pool   M1 took  M2 took  Free after
==========  =====  =======  =======  ==========
inv_2         176        8        5         163
buf_2         176        4        0         172
buf_4          88        2        0          86
nand2_2       176        3        2         171
nor2_2        176        7        1         168
and2_2        176        6        7         163
or2_2          88        3       12          73
nand3_2       176        8        3         165
nor3_2        176        8        2         166
xor2_2         88        0        0          88
mux2_2         88        2        1          85
a21oi_2        88        0        0          88
o21ai_2        88        1        0          87
dfrtp_2        88        1        2          85
dfxtp_2        88        0        0          88
All          1936       53       35        1848
==========  =====  =======  =======  ==========

The or2 cells are the scarcest: M2 took 12 of the 85 that M1 left, six of
them for the release of the ring slots.
