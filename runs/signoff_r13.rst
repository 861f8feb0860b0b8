.. ===========================================================================
.. signoff_r13.rst          Sign-off runs of R13 and E7, release 1.1 work
.. ===========================================================================

=========================
Sign-off of R13 and E7
=========================

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``cb28d41`` in the
working checkout, over a kept build folder: the frozen layout R13 with the
clock gating (Clock Gating and Power Runs), its whole sign-off run with
``--record`` and the own checks, then the kit-update ECO E7 on R13 and its
whole sign-off run with ``--record`` and the own checks. runs/signoff.csv
holds the figures that both runs recorded. signoff/pending is empty. This is
not the release run of 1.1, which must start from a fresh clone with an
empty build folder.

Frozen design (R13)
===================

The command ended ``SIGNOFF PASS navsari_dwp: 30 passed; not applicable:
frozen, levels, faults, record``. The checks are given below as it printed
them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
frozen       N/A     the configuration freezes nothing
rebuilt      PASS    1 of 1 items passed, 0 s
lock         PASS    3 of 3 items passed, 2 s
design       PASS    14 of 14 items passed, 4 s
size         PASS    2 of 2 items passed, 20 s
structure    PASS    7 of 7 items passed, 60 s
bench        PASS    17 of 17 items passed, 90 s
equiv        PASS    6 of 6 items passed, 216 s
crossings    PASS    11 of 11 items passed, 272 s
grid         PASS    7 of 7 items passed, 502 s
coverage     PASS    3 of 3 items passed, 525 s
parasitics   PASS    3 of 3 items passed, 545 s
electrical   PASS    19 of 19 items passed, 548 s
slack        PASS    45 of 45 items passed, 566 s
placement    PASS    4 of 4 items passed, 566 s
corners      PASS    12 of 12 items passed, 566 s
antenna      PASS    1 of 1 items passed, 591 s
macros       PASS    7 of 7 items passed, 622 s
power        PASS    5 of 5 items passed, 770 s
gatesim      PASS    24 of 24 items passed, 1043 s
clocks       PASS    22 of 22 items passed, 1046 s
constrained  PASS    19 of 19 items passed, 1046 s
exceptions   PASS    3 of 3 items passed, 1047 s
sdc          PASS    22 of 22 items passed, 1053 s
routing      PASS    6 of 6 items passed, 1126 s
ir           PASS    2 of 2 items passed, 1244 s
rtl          PASS    7 of 7 items passed, 1424 s
mutants      PASS    3 of 3 items passed, 1450 s
lvs          PASS    10 of 10 items passed, 2147 s
drc          PASS    3 of 3 items passed, 3535 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    4 of 4 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     17 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The main figures are listed below beside R11's (Closure Sign-off). Power
and IR drop rest on the SRAM's typical-only model and are estimates.

==========================================  ==============  ==============
Figure                                      R11 (1.0.1)     R13
==========================================  ==============  ==============
Power on the workload, ss_100C_1v60         150.7 mW        104.9 mW
Setup slack, func, ss_100C_1v60             +0.965 ns       +1.447 ns
Hold slack, func, ff_n40C_1v95              +0.134 ns       +0.068 ns
Port-register skew of clk_core, ss          0.370 ns        0.267 ns
Port-register skew of clk_core, tt / ff     0.201 / 0.126   0.135 / 0.107
Clock slew at registers, tt                 113.9 ps        110.0 ps
Static IR drop, worst rail                  0.41%           0.29%
Placed cells                                48,855          48,279
Router violations                           0               0
==========================================  ==============  ==============

No setup slack was spent on power; the worst setup slack rose by 0.48 ns.
Hold at ff fell to +0.068 ns, with the port tree at
the mean of all registers (Clock Gating and Power Runs).

The own checks passed: scan shift through all 8 chains (9,108 flops, 0
wrong), known outputs after each reset in four cases, and the layout
limits (hold buffers 1.83% of cell area, 2,248; no delay cell; 94 banned
drive-1 AOI/OAI cells for the ECO, 0.19% of placed instances).

Kit-update ECO (E7)
===================

The ECO on R13 replaced the 94 banned drive-1 AOI and OAI cells, added 159
hold buffers against the updated capacitance, and changed nothing that the
[frozen] table holds. The command ended ``SIGNOFF PASS navsari_dwp-eco: 31
passed; not applicable: levels, faults, record``. The checks are given
below as it printed them.

===========  ======  =========================================================
Check        Result  Detail
===========  ======  =========================================================
rebuilt      PASS    1 of 1 items passed, 0 s
lock         PASS    2 of 2 items passed, 3 s
design       PASS    14 of 14 items passed, 4 s
size         PASS    2 of 2 items passed, 17 s
structure    PASS    7 of 7 items passed, 61 s
bench        PASS    17 of 17 items passed, 161 s
equiv        PASS    6 of 6 items passed, 188 s
coverage     PASS    3 of 3 items passed, 218 s
crossings    PASS    11 of 11 items passed, 285 s
grid         PASS    7 of 7 items passed, 459 s
placement    PASS    4 of 4 items passed, 472 s
antenna      PASS    1 of 1 items passed, 575 s
macros       PASS    7 of 7 items passed, 675 s
power        PASS    5 of 5 items passed, 688 s
parasitics   PASS    3 of 3 items passed, 697 s
electrical   PASS    19 of 19 items passed, 701 s
slack        PASS    45 of 45 items passed, 712 s
corners      PASS    15 of 15 items passed, 715 s
gatesim      PASS    24 of 24 items passed, 823 s
frozen       PASS    6 of 6 items passed, 973 s
ir           PASS    2 of 2 items passed, 1071 s
clocks       PASS    22 of 22 items passed, 1145 s
constrained  PASS    19 of 19 items passed, 1146 s
exceptions   PASS    3 of 3 items passed, 1146 s
sdc          PASS    22 of 22 items passed, 1147 s
routing      PASS    6 of 6 items passed, 1201 s
mutants      PASS    3 of 3 items passed, 1522 s
rtl          PASS    7 of 7 items passed, 1607 s
lvs          PASS    10 of 10 items passed, 2382 s
drc          PASS    3 of 3 items passed, 3788 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    5 of 5 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     18 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

The main figures are listed below beside E6's (Kit Update ECO Runs).

==========================================  ==============  ==============
Figure                                      E6 (1.0.1)      E7
==========================================  ==============  ==============
Power on the workload, ss_100C_1v60         151.6 mW        105.6 mW
Setup slack, func, ss_100C_1v60             +0.643 ns       +1.300 ns
Hold slack, func, ff_n40C_1v95              +0.146 ns       +0.143 ns
Port-register skew of clk_core, ss          0.399 ns        0.241 ns
Port-register skew of clk_core, tt / ff     0.216 / 0.135   0.117 / 0.095
Clock slew at registers, tt                 118.4 ps        115.5 ps
Static IR drop, worst rail                  0.41%           0.29%
Placed cells                                48,904          48,438
Changed share, sign-off goal                0.40%           0.64%
==========================================  ==============  ==============

The ECO's own check passed: no banned cell, hold buffers 1.93% of cell
area (2,407), 253 of 48,279 placed instances changed (0.52%: 159 added, 94
resized, 55 of them moved), and macros, pins and outline as in R13, which
scripts/compare_floorplan.py also found equal to R11. Scan shift through
all 8 chains gave 0 wrong bits. The ECO's log does not report a global
route overflow for its incremental route. ``make check-overflow``, added
later (commit ``83aa43a``), routes each final database globally again from
the start with the flow's layers and capacity and writes nothing back. On
the databases of this run it read 36 tracks for R13 and 31 for E7, against
the target of 37. R13's 36 lie at the slot CAM (24), around the cell
ingress's stage registers (10) and elsewhere (2); the flow's own last
incremental route of R13 read 33.

Power by group
==============

The power groups of R11 and R13 are compared below, from
scripts/power_breakdown.py on each run's power check (R11 from run P0 of
Power Breakdown of R11). All figures are in mW and are estimates.

================================  ======  ======  ========
Group                             R11     R13     Saved
================================  ======  ======  ========
Clock network                     19.01   15.10   3.92
Registers                         27.22   17.07   10.15
Combinational logic               4.21    3.75    0.46
Macros, Liberty (clock pins)      35.81   4.46    31.36
Macros, fixed 8 mW each           64.00   64.00   0
Leakage                           0.49    0.48    0.00
Total                             150.74  104.86  45.88
================================  ======  ======  ========

The macros' Liberty part is the port clock gates' saving, and rests on the
model's flat 13.8 pJ an edge. The logic and its clock saved 14.5 mW, 29% of
their 50.9 mW. The tables below were written by scripts/power_breakdown.py
from R13's power check and are copied unchanged.

Power by group (mW; leakage listed once, apart from the other groups)

=============================  =========  =========
Group                          Instances  Power
=============================  =========  =========
Clock network                      1,262     15.097
Registers                          9,108     17.074
Combinational                     37,575      3.751
Fill, taps, decap and diodes     449,519      0.000
Macros                                 8      4.455
Macros, fixed per macro                      64.000
Leakage, all cells                            0.483
Total                            497,472    104.859
=============================  =========  =========

Power by unit (mW, leakage included)

===============================  ========  =========  =============  ======  ======
Unit                             Clock     Registers  Combinational  Macros  Total
===============================  ========  =========  =============  ======  ======
flat logic and clock tree          14.989      0.000          3.899   0.000  18.888
u_slot_cam                          0.004      6.219          0.000   0.000   6.223
g_ring_bank                         0.035      0.861          0.000   3.085   3.981
u_cell_ingress                      0.038      2.357          0.000   0.000   2.395
u_staging                           0.019      0.594          0.000   1.511   2.124
g_lane                              0.000      1.852          0.000   0.000   1.852
u_issue                             0.019      1.594          0.000   0.000   1.613
u_pix_fifo                          0.000      1.042          0.000   0.000   1.042
u_drain                             0.007      0.925          0.000   0.000   0.932
u_regs                              0.005      0.876          0.000   0.000   0.880
u_ring                              0.000      0.781          0.000   0.000   0.781
u_pix_ingress                       0.000      0.138          0.000   0.000   0.138
u_reset_core                        0.000      0.006          0.000   0.000   0.006
u_reset_pix                         0.000      0.003          0.000   0.000   0.003
u_reset_reg                         0.000      0.002          0.000   0.000   0.002
===============================  ========  =========  =============  ======  ======

Macro ports (select: share of time with the port's chip select asserted)

============================================  ======  ======
Macro                                         Port 0  Port 1
============================================  ======  ======
g_ring_bank[0].u_ring_bank.u_sram.u_macro      0.018   0.318
g_ring_bank[1].u_ring_bank.u_sram.u_macro      0.018   0.319
g_ring_bank[2].u_ring_bank.u_sram.u_macro      0.014   0.318
g_ring_bank[3].u_ring_bank.u_sram.u_macro      0.014   0.319
u_staging.g_bank[0].u_sram.u_macro             0.109   0.052
u_staging.g_bank[1].u_sram.u_macro             0.109   0.052
u_staging.g_bank[2].u_sram.u_macro             0.109   0.052
u_staging.g_bank[3].u_sram.u_macro             0.109   0.052
============================================  ======  ======

Largest register groups (hold: mean share of the cycles of the register's clock port in which a bit
keeps its value)

==================================================  =========  =======  ======
Register group                                      Registers  mW       Hold
==================================================  =========  =======  ======
u_slot_cam.stamp_q                                        768    2.362   1.000
u_slot_cam.tag_q                                          704    2.165   1.000
u_issue.g_window[].entry_q                                333    1.137   0.939
u_pix_fifo.memory                                         544    0.814   0.996
u_slot_cam.closer_onehot_q                                252    0.776   0.999
u_cell_ingress.stage_b_q                                  316    0.657   0.971
u_cell_ingress.tcells_q                                   200    0.646   0.969
u_cell_ingress.stage_a_q                                  208    0.434   0.970
u_staging.g_bank[].write_data_q                           128    0.412   0.948
g_ring_bank[].u_ring_bank.write_data_q                    128    0.405   0.968
u_cell_ingress.queue_q                                    888    0.367   0.975
g_lane[].u_lane.read_control_q                             75    0.265   0.904
u_issue.lane_control                                       75    0.259   0.904
g_lane[].u_lane.crossbar_control_q                         75    0.259   0.904
u_drain.fifo_q                                            368    0.248   0.991
u_slot_cam.open_q                                          64    0.197   1.000
g_ring_bank[].u_ring_bank.captured                        128    0.193   0.873
u_ring.slot_row_q                                          60    0.185   1.000
u_cell_ingress.beat_q                                     808    0.166   0.991
u_ring.slot_frame_q                                        48    0.148   1.000
==================================================  =========  =======  ======
