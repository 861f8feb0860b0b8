.. ===========================================================================
.. spare_cells.rst          Spare-cell pool and revision 2 metal ECO runs
.. ===========================================================================

=============================================
Spare Cells and the Revision 2 Metal ECO Runs
=============================================

The frozen layout R14 is R13's flow with a pool of spare cells placed after
detailed placement (Specification, section 15). E8 is the kit-update ECO on
R14, as E7 was on R13. M1 takes register-map revision 2 into E8 by
connecting spares and routing met1 to met4 again (Specification, section
16). Each layout run below ran in the working checkout at eight threads
(the ECOs at four), over a kept build folder, and each later run replaced
the one before it in that folder. The last of each (R14d, E8 on R14d, M1i)
is the one committed and signed off.

Pool placement
==============

The first pool (R14a) had 64 clusters of 18 spares, one per bin share of
the logic, and left the logic where R13 put it: setup and hold at the
flow's final report moved by less than 0.4 ns and 10 ps. Revision 2's gate
list then showed the mix short of three-input gates (12 nor3 against one in
each cluster), so R14b took a mix with two and2, nand3 and nor3 each, and a
cluster for each sparse block of 2 x 2 bins, mostly beside the macros.
The review of the plan asked for the pool to be fixed against later
legalization and repair (SC-11, SC-14) and for more buffers (SC-15), which
R14c added. M1's runs on R14c then found too few spares beside the register
block's north row, so R14d gives each minor clock domain three clusters at
the median of its registers.

=====  ========  =======  ==============  ==========  ============  ========  ==========
Run    Clusters  Spares   Spare area um2  Setup (ns)  Port offset   Overflow  Hold cells
=====  ========  =======  ==============  ==========  ============  ========  ==========
R14a   64        1,152    10,971          +1.092      0.341 ns      31        1.74%
R14b   85        1,785    16,910          +1.222      0.341 ns      46 (33)   1.70%
R14c   85        1,870    17,335          +1.189      0.143 ns      37        1.69%
R14d   88        1,936    17,947          +0.945      0.154 ns      35 (22)   1.71%
=====  ========  =======  ==============  ==========  ============  ========  ==========

Setup is clk_core's worst slack at ss in the flow's final report, the port
offset the largest offset of a clk_core port register from the mean of all
registers at ss, and the overflow the flow's last global route, with the
overflow routed afresh by ``make check-overflow`` in parentheses where it
was run. The floorplan check passed the pool of R14d: 88 clusters, every
spare input on its cluster's tie, 95% of the logic cells within 163 um of a
cluster and none farther than 429 um, no spare in the keep-out boxes, three
clusters within 100 um of the median register of clk_pix and of clk_reg.
Run on R13's placed DEF, which has no pool, the spare checks failed (0
clusters), and with one spare's cell changed to nand2_1 the pool check
failed on it.

Kit update on R14
=================

E8 ran eco/eco.tcl on R14d unchanged: 43 banned cells resized and 246
cells added, 289 changed instances (0.57% of 50,496), no banned instance
left, hold buffers 1.86% of cell area, and the ECO's own timer read setup
+0.294 ns at ss and hold +0.140 ns at ff on the updated rules. Every spare
and tie kept its cell and place (``make check-eco``, check spares). Routed
afresh, E8 overflows by 30 tracks.

Metal ECO
=========

Revision 2's gate change (eco/rev2/change.tcl) went through the runs below.
M1a to M1c stopped on faults of the script: a spare marked against repair
could not be disconnected until the mark was cleared, the router's Tcl has
no JSON reader, so the fill rules without met5 are now written by make, and
the ECO's report needs the hold buffer names.

=====  ======  ============  ================  ==========================================
Run    Spares  Slew / cap    Worst hold (ff)   Change
=====  ======  ============  ================  ==========================================
M1d    47      59 / 13       +0.499 ns         first complete run, on R14c
M1e    60      11 / 3        +0.292 ns         buffers on every write data bit, acknowledge and enable
M1f    60      20 / 5        +0.487 ns         buffers mapped first, zero groups before the word decode
M1g    60      4 / 1         +0.354 ns         on R14d, three clusters beside the register block
M1h    51      0 / 0         +0.351 ns         buffers only on the four data bits with three loads
M1i    53      0 / 0         +0.351 ns         STATUS[3] and ID terms made equal to the RTL
=====  ======  ============  ================  ==========================================

The slew and capacitance misses of M1d were on the write data flops, which
are drive-1 cells and gained loads up to 378 um away, and on the drive-1
gates behind the acknowledge and the configuration clock gate enable.
Buffers moved the misses but did not end them while the nearest spares lay
250 to 320 um from those sources, which led to R14d. The whole sign-off run
of M1h failed its equivalence check on two registers, u_regs.rdata_q[1] and
u_regs.rdata_q[3]. The gate change set STATUS[3] only on an acknowledge
with reg_we low, and the ID bits on any acknowledge at word 0, where the
patched RTL answers a waiting STATUS read from its snapshot whatever reg_we
and the address show by then, and gives ID only on the accepted read. The
master never changes them while a read waits, so no bench run could see it.
M1i takes STATUS[3] on every acknowledge that is not an accepted write (the
clock gate enable) and the ID bits on the accepted read (req_q, served_q
and we_q), two more spares. The sign-off equivalence check alone then
passed, in 74 s, as did ``make equiv-metal``.

In M1i 46 of the 53 spares lie within 131 um of their anchors and the
farthest 226 um (data_zero_321), 88 nets were routed again, the router
ended with no violation and check_antennas with none, and the fill below
met5 was made again. The worst slack at the pins that the change drives is
+6.945 ns setup at ss and +0.351 ns hold at ff. The ECO's timer reads setup
+0.297 ns at ss and hold +0.140 ns at ff over the whole layout, no limit
violation, 0 cells added, removed, resized or moved, and hold buffers
1.86%. Routed afresh, M1h overflows by 32 tracks and M1i by 31.

``make check-metal`` passed on M1h, and again on M1i after its sign-off run:
no banned cell, hold buffers 1.86%, every instance (fill and taps too)
equal to E8's, spares, macros, pins and outline equal, scan shift through
all eight chains, and known outputs after each reset on the patched RTL and
on M1's netlist. The own check of a metal-only change failed as it should
on E8 against R14 (1,428 instances differ), and the spare check on E8
against R13 (2,024 spares missing). ``make check-metal-exhaust`` ran the
mapping with a change of 89 reset flops against 88 in the pool, and it
stopped with ``no spare dfrtp_2 left for extra_flag_88`` before any
routing. ``make equiv-metal-synth`` proved the patched RTL's netlist equal
to the patched RTL.