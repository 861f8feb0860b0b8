.. ===========================================================================
.. signoff_r10.rst          First whole sign-off run, on run R10
.. ===========================================================================

=====================================
First whole sign-off run (run R10)
=====================================

The sign-off command ran every check on the routed layout of R10 with
``signoff run signoff/navsari_dwp.toml -D synth=build/run10
-D layout=build/run10 -j 8``, where build/run10 held copies of R10's
synthesized netlist, final DEF and GDS. The configuration is that of commit
``30c4eb4``. The flow of commit ``c41ade4`` with the outline frozen in
``flow/config.mk`` was run again from scratch and gave a final DEF
identical byte for byte to R10's.

A first try on run R6 (killed before its deck checks ended) had failed two
checks that this run passes::

    FAIL  structure    fail unread_input: 79 unread inputs not listed
    FAIL  crossings    fail unlisted/func: 858 crossings with no [[crossing]] entry
    FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk_core: 0.51911 ns (at most 0.5)

The unread inputs are the reserved cell bits, the two low register address
bits and the unused high write-data bits, now listed with that reason. The
crossings are now listed by scheme, and R9's leaf-tree balancing brought the
port-register skew to 0.139 ns.

The checks and their results on R10 are given below, as the command printed
them. The run took 62 minutes and ended SIGNOFF FAIL on the record check
alone, because runs/signoff.csv has no row yet; that needs another whole run
with --record, and the item stands in signoff/pending until then. It reported
power_mw 161.83 and ir_drop_pct 0.048, both estimates on the SRAM's
typical-only model, and sustained_samples_per_lane 0.848.

===========  ==========  ===================================================================================
Check        Result      Detail
===========  ==========  ===================================================================================
lock         PASS        2 of 2 items passed, 0 s
frozen       N/A         the configuration freezes nothing
rebuilt      N/A         no [[rebuilt]] view is listed
design       PASS        14 of 14 items passed, 5 s
size         PASS        2 of 2 items passed, 27 s
structure    PASS        7 of 7 items passed, 72 s
bench        PASS        17 of 17 items passed, 114 s
coverage     PASS        3 of 3 items passed, 158 s
crossings    PASS        10 of 10 items passed, 237 s
equiv        PASS        6 of 6 items passed, 313 s
placement    PASS        4 of 4 items passed, 399 s
antenna      PASS        1 of 1 items passed, 449 s
grid         PASS        7 of 7 items passed, 545 s
parasitics   PASS        3 of 3 items passed, 563 s
electrical   PASS        19 of 19 items passed, 570 s
corners      PASS        12 of 12 items passed, 577 s
slack        PASS        45 of 45 items passed, 577 s
macros       PASS        7 of 7 items passed, 605 s
gatesim      PASS        24 of 24 items passed, 710 s
power        PASS        5 of 5 items passed, 910 s
clocks       PASS        22 of 22 items passed, 1067 s
constrained  PASS        19 of 19 items passed, 1098 s
exceptions   PASS        3 of 3 items passed, 1114 s
sdc          PASS        22 of 22 items passed, 1119 s
mutants      PASS        3 of 3 items passed, 1257 s
ir           PASS        2 of 2 items passed, 1282 s
routing      PASS        6 of 6 items passed, 1304 s
rtl          PASS        7 of 7 items passed, 1429 s
lvs          PASS        10 of 10 items passed, 2290 s
drc          PASS        3 of 3 items passed, 3695 s
levels       N/A         no macro is a hardened block with a gds and no netlist
goals        PASS        2 of 2 items passed, 0 s
faults       N/A         no [[fault]] is listed for this run
record       ERROR       runs/signoff.csv has no row for navsari_dwp: run once with --record
===========  ==========  ===================================================================================

Notes that the command printed and that bear on the figures::

    slack     paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates:
              the timing views are typical only
    power     the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty
              and power.macro_mw state, if anything, so power and IR drop are estimates
    ir        static, with ideal supplies: VDD over its 153 pin shapes on met5;
              VSS over its 156 pin shapes on met5
    rtl       not a full proof: 72 of 28111 compare points rest on 20000 random
              cycles (the lanes' result_value registers)
    mutants   survivor 22: u_cell_ingress.tuser_q is never reset;
              survivor 96: u_ring.row_first_word stuck at 1 in slot_occupied_q

The IR drop is small because the grid is fed at every met5 strap end on the
west and east edges, as the plan places its supply pins; a parent that feeds
fewer points will see more. The two surviving mutants change nothing at the
ports: tuser_q is read only together with a valid flag that is reset and
reloaded on the same edge, and slot_occupied_q is set by the first word of a
row, so setting it again on later words has no effect.

The project's own checks (``make check-own`` on R10's routed netlist and
DEF) passed: eight chains of 1,385, 1,385, 1,385, 1,387, 1,394, 1,386, 648
and 136 flops shifted 64 bits each with no error, no control output was
unknown after each reset alone in four-state simulation, and the frozen
outline, 46.00% starting utilization, 0.54% hold-buffer area and 0.13%
projected ECO change count held.
