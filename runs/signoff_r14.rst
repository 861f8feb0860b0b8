.. ===========================================================================
.. signoff_r14.rst          Sign-off runs of R14, E8 and M1, release 1.2 work
.. ===========================================================================

===============================
Sign-off of R14, E8 and M1
===============================

Each layout of release 1.2 had its whole sign-off run with ``--record`` and
its own checks, one run at a time, in the working checkout over a kept
build folder: ``make signoff-frozen`` on the tree of commit ``b96d20b``,
``make signoff-eco`` on the tree of ``befaeb6`` and ``make signoff-metal``
on the tree of ``c07dfef``. The runs of R14 and E8 used the revision 1
bench before the tests of the traced mutants were added (commit
``4b31949``); the run of M1 used the revision 2 bench built on the bench
with those tests. runs/signoff.csv holds the figures that the three runs
recorded, and signoff/pending is empty. These are not the release run of
1.2, which must start from a fresh clone with an empty build folder.

Frozen design with spares (R14)
===============================

The command ended ``SIGNOFF PASS navsari_dwp: 30 passed; not applicable:
frozen, levels, faults, record`` after 55.0 minutes. The checks are given
below as it printed them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
lock         PASS    2 of 2 items passed, 0 s
design       PASS    14 of 14 items passed, 3 s
bench        PASS    17 of 17 items passed, 117 s
coverage     PASS    3 of 3 items passed, 249 s
mutants      PASS    3 of 3 items passed, 1491 s
gatesim      PASS    24 of 24 items passed, 895 s
size         PASS    2 of 2 items passed, 15 s
equiv        PASS    6 of 6 items passed, 227 s
rtl          PASS    7 of 7 items passed, 1373 s
structure    PASS    7 of 7 items passed, 47 s
crossings    PASS    11 of 11 items passed, 291 s
placement    PASS    4 of 4 items passed, 314 s
macros       PASS    7 of 7 items passed, 775 s
grid         PASS    7 of 7 items passed, 528 s
routing      PASS    6 of 6 items passed, 1234 s
antenna      PASS    1 of 1 items passed, 314 s
power        PASS    5 of 5 items passed, 1023 s
ir           PASS    2 of 2 items passed, 1279 s
drc          PASS    3 of 3 items passed, 3258 s
lvs          PASS    10 of 10 items passed, 2056 s
corners      PASS    12 of 12 items passed, 561 s
parasitics   PASS    3 of 3 items passed, 557 s
slack        PASS    45 of 45 items passed, 562 s
clocks       PASS    22 of 22 items passed, 1007 s
electrical   PASS    19 of 19 items passed, 560 s
sdc          PASS    22 of 22 items passed, 1013 s
constrained  PASS    19 of 19 items passed, 1007 s
exceptions   PASS    3 of 3 items passed, 1007 s
rebuilt      PASS    1 of 1 items passed, 0 s
goals        PASS    4 of 4 items passed, 0 s
frozen       N/A     the configuration freezes nothing
levels       N/A     no macro is a hardened block with a gds and no netlist
faults       N/A     no [[fault]] is listed for this run
record       N/A     17 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The main figures are listed below beside R13's (Sign-off of R13 and E7).
Power and IR drop rest on the SRAM's typical-only model and are estimates.

==========================================  ==============  ==============
Figure                                      R13 (1.1)       R14
==========================================  ==============  ==============
Power on the workload, ss_100C_1v60         104.9 mW        104.9 mW
Setup slack, func, ss_100C_1v60             +1.447 ns       +0.952 ns
Hold slack, func, ff_n40C_1v95              +0.068 ns       +0.069 ns
Port-register skew of clk_core, ss          0.267 ns        0.235 ns
Port-register skew of clk_core, tt / ff     0.135 / 0.107   0.109 / 0.083
Clock slew at registers, tt                 110.0 ps        110.1 ps
Static IR drop, worst rail                  0.29%           0.29%
Placed cells                                48,279          50,496
Cell area                                   575,329 um2     591,093 um2
Mutants caught, general / control draw      27 / 17         27 / 17
Router violations                           0               0
==========================================  ==============  ==============

The pool adds 2,024 instances (1,936 spares and 88 ties) after detailed
placement. Setup is 0.495 ns lower than R13's, on a different path (from
u_slot_cam.order_head_q[0] to u_drain.pins_q[6]); the spares' effect on
that path through the later repair and routing was not traced. The power
of the pool is its leakage, within the rounding of the total. ``scripts/compare_floorplan.py``
found die, rows, pins, pin order and macros equal to R13's. Routed afresh,
R14 overflows by 22 tracks (``make check-overflow``).

The own checks passed: scan shift through all 8 chains (9,108 flops, 0
wrong), known outputs after each reset in four cases, and the layout
limits (hold buffers 1.71% of cell area, 2,188; no delay cell; 43 banned
drive-1 AOI/OAI cells for the ECO, 0.09% of placed instances).

Kit-update ECO (E8)
===================

The ECO on R14 replaced the 43 banned drive-1 AOI and OAI cells, added 246
hold buffers against the updated capacitance, kept every spare and tie, and
changed nothing that the [frozen] table holds. The command ended
``SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: levels, faults,
record`` after 57.5 minutes. The checks are given below as it printed them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
lock         PASS    1 of 1 items passed, 0 s
design       PASS    14 of 14 items passed, 4 s
bench        PASS    17 of 17 items passed, 102 s
coverage     PASS    3 of 3 items passed, 537 s
mutants      PASS    3 of 3 items passed, 1240 s
gatesim      PASS    24 of 24 items passed, 608 s
size         PASS    2 of 2 items passed, 17 s
equiv        PASS    6 of 6 items passed, 121 s
rtl          PASS    7 of 7 items passed, 1340 s
structure    PASS    7 of 7 items passed, 52 s
crossings    PASS    11 of 11 items passed, 290 s
frozen       PASS    6 of 6 items passed, 684 s
placement    PASS    4 of 4 items passed, 360 s
macros       PASS    7 of 7 items passed, 481 s
grid         PASS    7 of 7 items passed, 440 s
routing      PASS    6 of 6 items passed, 1053 s
antenna      PASS    1 of 1 items passed, 397 s
power        PASS    5 of 5 items passed, 574 s
ir           PASS    2 of 2 items passed, 1117 s
drc          PASS    3 of 3 items passed, 3384 s
lvs          PASS    10 of 10 items passed, 2020 s
corners      PASS    15 of 15 items passed, 560 s
parasitics   PASS    3 of 3 items passed, 549 s
slack        PASS    45 of 45 items passed, 560 s
clocks       PASS    22 of 22 items passed, 821 s
electrical   PASS    19 of 19 items passed, 553 s
sdc          PASS    22 of 22 items passed, 822 s
constrained  PASS    19 of 19 items passed, 820 s
exceptions   PASS    3 of 3 items passed, 821 s
rebuilt      PASS    1 of 1 items passed, 0 s
goals        PASS    5 of 5 items passed, 0 s
levels       N/A     no macro is a hardened block with a gds and no netlist
faults       N/A     no [[fault]] is listed for this run
record       N/A     18 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The main figures are listed below beside E7's.

==========================================  ==============  ==============
Figure                                      E7 (1.1)        E8
==========================================  ==============  ==============
Power on the workload, ss_100C_1v60         105.6 mW        105.7 mW
Setup slack, func, ss_100C_1v60             +1.300 ns       +0.579 ns
Hold slack, func, ff_n40C_1v95              +0.143 ns       +0.128 ns
Port-register skew of clk_core, ss          0.241 ns        0.214 ns
Clock slew at registers, tt                 115.5 ps        115.1 ps
Static IR drop, worst rail                  0.29%           0.29%
Instances changed (sign-off goal)           0.64%           0.62%
Placed cells                                48,438          50,742
Mutants caught, general / control draw      27 / 17         28 / 17
==========================================  ==============  ==============

The own checks passed: no banned cell, hold buffers 1.86% of cell area
(2,434), 289 of 50,496 placed instances changed (0.57%: 246 added, 43
resized, 28 of those moved), every spare and tie equal to R14, macros,
pins and outline equal, and scan shift through all 8 chains. Routed
afresh, E8 overflows by 30 tracks.

Metal-only ECO of revision 2 (M1)
=================================

M1i connected 53 spares of E8 (52 gates and the flag flop), moved 4 pins
to new nets and routed 88 nets again on met1 to met4 (Spare Cells and the
Revision 2 Metal ECO Runs). Its configuration holds base layers, pins, pin
order, outline, met5 and via4 to E8, takes the patched RTL's own netlist
as the equivalence reference and the patched RTL and bench as the design.
The command ended ``SIGNOFF PASS navsari_dwp-metal: 31 passed; not
applicable: levels, faults, record`` after 58.4 minutes. The checks are
given below as it printed them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
lock         PASS    1 of 1 items passed, 0 s
design       PASS    14 of 14 items passed, 5 s
bench        PASS    17 of 17 items passed, 1103 s
coverage     PASS    3 of 3 items passed, 1227 s
mutants      PASS    3 of 3 items passed, 2263 s
gatesim      PASS    24 of 24 items passed, 1648 s
size         PASS    2 of 2 items passed, 13 s
equiv        PASS    6 of 6 items passed, 1090 s
rtl          PASS    7 of 7 items passed, 1643 s
structure    PASS    7 of 7 items passed, 48 s
crossings    PASS    11 of 11 items passed, 1176 s
frozen       PASS    6 of 6 items passed, 872 s
placement    PASS    4 of 4 items passed, 1221 s
macros       PASS    7 of 7 items passed, 1619 s
grid         PASS    7 of 7 items passed, 1211 s
routing      PASS    6 of 6 items passed, 1860 s
antenna      PASS    1 of 1 items passed, 1044 s
power        PASS    5 of 5 items passed, 1851 s
ir           PASS    2 of 2 items passed, 2004 s
drc          PASS    3 of 3 items passed, 3451 s
lvs          PASS    10 of 10 items passed, 2346 s
corners      PASS    15 of 15 items passed, 1776 s
parasitics   PASS    3 of 3 items passed, 1774 s
slack        PASS    45 of 45 items passed, 1776 s
clocks       PASS    22 of 22 items passed, 2120 s
electrical   PASS    19 of 19 items passed, 1774 s
sdc          PASS    22 of 22 items passed, 2121 s
constrained  PASS    19 of 19 items passed, 2120 s
exceptions   PASS    3 of 3 items passed, 2121 s
rebuilt      PASS    1 of 1 items passed, 0 s
goals        PASS    8 of 8 items passed, 0 s
levels       N/A     no macro is a hardened block with a gds and no netlist
faults       N/A     no [[fault]] is listed for this run
record       N/A     17 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The main figures are listed below beside E8's. The worst setup and hold
paths are E8's, which the change does not touch.

==========================================  ==============  ==============
Figure                                      E8              M1
==========================================  ==============  ==============
Power on the workload, ss_100C_1v60         105.65 mW       105.66 mW
Setup slack, func, ss_100C_1v60             +0.579 ns       +0.579 ns
Hold slack, func, ff_n40C_1v95              +0.128 ns       +0.128 ns
Port-register skew of clk_core, ss          0.214 ns        0.212 ns
Clock slew at registers, tt                 115.1 ps        115.1 ps
Static IR drop, worst rail                  0.29%           0.29%
Cells added, removed, moved, resized        (ECO of R14)    0, 0, 0, 0
Frozen base layers, met5, via4              (ECO of R14)    0 changes
Synthesized reference cells                 38,744          38,997
Mutants caught, general / control draw      28 / 17         28 / 19
==========================================  ==============  ==============

The frozen check found no change of base layers, pins, pin order, outline,
met5 or via4 against E8. The own checks passed: no banned cell, hold
buffers 1.86% (2,434, no cell added), every instance of E8 (fill and taps
too) in the same cell and place, every spare and tie kept, scan shift
through all 8 chains (the flag flop is not on a chain), and known outputs
after each reset on the patched RTL and on M1's netlist. The mutants
check drew from the patched RTL and caught 28 of 30 and 19 of 20 with the
revision 2 bench. Routed afresh, M1 overflows by 31 tracks.

Hand-off views and what was not run
===================================

``make handoff handoff-check`` wrote the views of R14, E8 and M1 in the
working checkout and passed 105 of 105 checks, in 6.6 minutes. The
release run of 1.2 followed from a fresh clone of commit ``677a8f5`` and
built the same three layouts and views (Release Runs, Release 1.2).

clk_pix Insertion Delay
=======================

The hand-off models of R14 give clk_pix an insertion delay of 0.82 to
0.86 ns at ss_100C_1v60, against 0.67 to 0.70 ns in release 1.1's models
of R13. To trace it, R13 was built again from a fresh clone of commit
``58fbda1`` (``make pnr-final handoff-frozen``), and
``flow/clock_arrivals.tcl`` read each routed layout with its own hand-off
parasitics at ss_100C_1v60 and the func constraints, whose driving cell on
the clock port counts the port's wire.

- **Same sinks, same places.** Both trees drive the same 648 clk_pix
  registers. Every cell of R13's placed DEF stands at the same place and
  orientation in R14's, which adds only the 2,024 spare and tie cells.
- **Two more inverter levels in R14.** R13's tree has 33 buffers: a root
  inverter (inv_12) well away from the port, whose 0.051 pF port wire is
  slow, one level of inv_16 and buf_12 leaves. R14's has 38: a small root
  inverter (inv_6) beside the port, three levels of inv_16 or inv_12, and
  the same leaves. On the latest path at ss the two added levels take
  0.29 ns, partly made up by faster stages around them. In the models, with
  a 0 ns edge at the pin, R13's slow port wire costs little, so the levels
  show as about 0.15 ns more.
- **The register arrivals are not later in the block's own constraints.**
  With the driving cell, R14's registers see the edge 0.966 to 1.006 ns
  after it leaves the driver, and R13's 1.001 to 1.028 ns.

Why the tree builder chose one more top level for the same sinks was not
traced further. The spare cells change only which sites are free.
