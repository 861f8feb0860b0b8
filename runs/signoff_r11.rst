.. ===========================================================================
.. signoff_r11.rst          Closure sign-off run, on run R11
.. ===========================================================================

=================================
Closure Sign-off (run R11)
=================================

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``3c51680``: synthesis
of the RTL with the register reset fix, the layout to GDS with the slot CAM
padding (run R11, identical to the earlier trial of the same settings, G3
through global route), the whole sign-off run with ``--record``, and the own
checks. It took 63 minutes. The command ended SIGNOFF PASS, and runs/signoff.csv
holds the 17 figures it recorded. signoff/pending is empty.

The checks are given below as the command printed them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
lock         PASS    2 of 2 items passed, 0 s
frozen       N/A     the configuration freezes nothing
rebuilt      PASS    1 of 1 items passed, 0 s
design       PASS    14 of 14 items passed, 4 s
size         PASS    2 of 2 items passed, 21 s
structure    PASS    7 of 7 items passed, 62 s
bench        PASS    17 of 17 items passed, 170 s
coverage     PASS    3 of 3 items passed, 225 s
crossings    PASS    11 of 11 items passed, 295 s
equiv        PASS    6 of 6 items passed, 336 s
grid         PASS    7 of 7 items passed, 490 s
antenna      PASS    1 of 1 items passed, 537 s
placement    PASS    4 of 4 items passed, 554 s
macros       PASS    7 of 7 items passed, 564 s
parasitics   PASS    3 of 3 items passed, 627 s
electrical   PASS    19 of 19 items passed, 638 s
corners      PASS    12 of 12 items passed, 642 s
slack        PASS    45 of 45 items passed, 643 s
gatesim      PASS    24 of 24 items passed, 682 s
power        PASS    5 of 5 items passed, 683 s
clocks       PASS    22 of 22 items passed, 1067 s
constrained  PASS    19 of 19 items passed, 1068 s
exceptions   PASS    3 of 3 items passed, 1070 s
sdc          PASS    22 of 22 items passed, 1074 s
routing      PASS    6 of 6 items passed, 1114 s
ir           PASS    2 of 2 items passed, 1236 s
mutants      PASS    3 of 3 items passed, 1254 s
rtl          PASS    7 of 7 items passed, 1380 s
lvs          PASS    10 of 10 items passed, 2168 s
drc          PASS    3 of 3 items passed, 3516 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    3 of 3 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     17 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The notes that the command printed were these::

    note: unread inputs that are listed: 79
    note: 1 points in constant functions, or in code that constants switch off, are not counted
    note: mode shift only shifts scan chains, and was not searched
    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    note: compared only with scan_en = 0, scan_mode = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    note: 176 listed macro pins are held to the SDC's limits in place of their own
    note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    note: activity comes from a run without cell delays, so glitch power is left out
    note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n, rst_reg_n
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    note: static, with ideal supplies: VDD at the 102 points of power.sources; VSS at the 104 points of power.sources
    note: no mutant inside sky130_sram_2kbyte_1rw1r_32x512_8: the kit's SRAM model writes and reads on the falling edge with delays that are its function
    note: survivor 22 (all): rtl/dwp_cell_ingress.sv:120: u_cell_ingress.tuser_q is never reset
    note: survivor 96 (control): rtl/dwp_ring.sv:266: u_ring.row_first_word stuck at 1 as the condition of 'if (row_first_word) begin', in the logic of u_ring.slot_occupied_q
    note: survivor 109 (control): rtl/dwp_regs.sv:622: u_regs.snapshot_capture stuck at 1 as the condition of 'if (snapshot_capture) begin', in the logic of u_regs.held_skipped_frames_q
    note: compared only with scan_en = 0, scan_mode = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    note: not a full proof: 72 of 28117 compare points rest on 20000 random cycles (g_lane[0].u_lane.result_value[0], g_lane[0].u_lane.result_value[1], g_lane[0].u_lane.result_value[2] and 69 more)
    note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    note: density was not checked

Figures
=======

The main figures of the run are listed below. Power and IR drop rest on the
SRAM's typical-only model and the specification's 8 mW per macro, and are
estimates.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Setup, func, ss / tt / ff                   +0.965 / +3.784 / +4.858 ns
Hold, func, ss / tt / ff                    +0.551 / +0.264 / +0.134 ns
Setup, shift, ss / tt / ff                  +16.780 / +17.534 / +17.856 ns
Hold, shift, ss / tt / ff                   +0.553 / +0.264 / +0.134 ns
Port-register skew (clk_core, worst)        0.370 ns
Clock slew at registers, typical            113.9 ps
Power on the workload, ss_100C_1v60         150.7 mW
IR drop, VDD / VSS, ss_100C_1v60            6.50 mV (0.41%) / 6.58 mV (0.41%)
Cells: synthesized / placed                 41,411 / 48,855
Cell area, utilization                      589,231 um2, 48.95%
Wire length, vias                           4,026,335 um, 527,424
Router violations, DRC, LVS                 0, 3 of 3 rules, 10 of 10
Coverage: lines / branches                  99.0% / 97.8%
Mutants: all / control                      29 of 30 / 18 of 20
==========================================  ===============================

The port-register skew rose from 0.139 ns in R10 to 0.370 ns, within the
command's bound for a design with macros (3% of the period or 0.5 ns). Its
cause was not traced.

Own checks
==========

The own checks of ``make check-own`` passed on the routed netlist and DEF:
scan shift through all eight chains (9,108 flops, 64 bits each, none wrong
or unknown), no unknown control output after each reset alone, and the
layout limits (die ratio 2.996, frozen outline, starting utilization 45.98%,
hold buffers 0.52%, no delay cell, 95 banned AOI and OAI cells for the ECO,
0.19% projected change).
