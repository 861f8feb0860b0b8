.. ===========================================================================
.. eco.rst                  Kit update ECO runs
.. ===========================================================================

=====================
Kit Update ECO Runs
=====================

The ECO takes the late kit update on the frozen routed database (Specification,
Late Kit Update). Runs E1 to E5 were made on the database of R10 while the
closure layout was still open, and E6 on the closure layout R11, which is
the one signed off. Every run is ``make kit-update eco check-eco`` at four
threads. Slack in this record comes from the ECO's own timing on parasitics
that it extracts with the updated rules, unless the sign-off command is
named.

Kit update
==========

eco/kit_update.py wrote the updated files into build/kit. It printed these
changes for the technology LEF and the layer RC settings, and for the
extraction rules 172, 183 and 170 rows of met1, met2 and met3 in each of the
three rule files.

::

    sky130_fd_sc_hd.tlef   met1  EDGECAPACITANCE         40.567E-6 -> 4.5435e-05
    sky130_fd_sc_hd.tlef   met1  CAPACITANCE CPERSQDIST  25.7784E-6 -> 2.88718e-05
    sky130_fd_sc_hd.tlef   met2  EDGECAPACITANCE         37.759E-6 -> 4.22901e-05
    sky130_fd_sc_hd.tlef   met2  CAPACITANCE CPERSQDIST  16.9423E-6 -> 1.89754e-05
    sky130_fd_sc_hd.tlef   met3  EDGECAPACITANCE         40.989E-6 -> 4.59077e-05
    sky130_fd_sc_hd.tlef   met3  CAPACITANCE CPERSQDIST  12.3729E-6 -> 1.38576e-05
    setRC.tcl              met1  -capacitance 1.72375E-04 -> 0.00019306
    setRC.tcl              met2  -capacitance 1.36233E-04 -> 0.000152581
    setRC.tcl              met3  -capacitance 2.14962E-04 -> 0.000240757

A diff of the updated maximum rules against the kit's showed 525 changed
lines, all in the Metal 2 to Metal 4 tables, and no resistance row. The
script failed as it should on a LEF without met2 ("no LAYER met2"), on
layer RC settings without the met3 capacitance, and on rules without the
met2 tables. On R10 the sign-off command's wire capacitance at ss rose from
778.8 pF to 862.3 pF (10.7%, since met4 is not raised), which shows that it
reads the updated rules.

Runs on R10
===========

E1 replaced the 63 banned cells, repaired and legalized with the unchanged
cells locked only around detailed placement. Replacement and repair had
already pushed neighbours aside, so 17 unchanged cells moved (one a
register), and setup at ss fell to +0.443 ns. From E2 on, every placed cell
but the banned ones is locked before the first edit.

E2 stopped at the placement check (DPL-0033, "Padding check failed"),
because it sourced the flow's routing hook, which by then padded the slot CAM
that R10 had been placed without. The ECO now sets its routing layers,
layer adjustments and tie-cell padding itself.

E3 met every corner and passed the ECO's own checks, but the sign-off
command's frozen check failed 40 cells: "fail placement: 40 changes:
remap8758 (was 2484.46 587.52 R0, is 2484.92 584.8 MX), ...". All were
replaced cells whose wider drive-2 cell the legalizer had moved. From E4 on,
a replaced cell goes back to its own origin when it fits, and the others
are written as the frozen table's exceptions with their reason. E4 and E5
gave identical DEF component and net sections, so the stage repeats at four
threads.

The first sign-off pass also showed that the ECO's own extraction reads setup
at ss about 160 ps more pessimistic than the sign-off command on the raised
rules, against 60 ps on the kit's rules. The cause was not found, and the
ECO's margins rest on the more pessimistic figure.

=============================  ===============  ============  ===============
R10 and its ECO (E5)           R10, sign-off    E5, own       E5, sign-off
=============================  ===============  ============  ===============
Banned instances               63               0
Setup, ss_100C_1v60, func      +0.998 ns        +0.665 ns     +0.826 ns
Hold, ff_n40C_1v95             +0.138 ns        +0.150 ns     +0.141 ns
Setup, shift, ss               +16.677 ns       +16.741 ns    +16.667 ns
Hold buffers                   621 (0.54%)      666 (0.56%)
Changed instances                               110 (0.22%)   share 0.0030
=============================  ===============  ============  ===============

Run on the closure layout
=========================

E6 started from R11. Its figures from the ECO's own report are below, with
the frozen layout timed on the updated rules before any change.

=============================  ==================  ==================
Figure                         R11, updated rules  E6
=============================  ==================  ==================
Placed cells                   48,855              48,904
Banned instances               95                  0
Setup, ss, func                +0.455 ns           +0.443 ns
Hold, ss / tt / ff             +0.551 / +0.243 /   +0.551 / +0.257 /
                               +0.138 ns           +0.153 ns
Setup, tt / ff                 +3.698 / +4.865 ns  +3.698 / +4.865 ns
Slew, capacitance, fanout      no violation        no violation
Hold buffers                   621, 0.52%          667, 0.55%
Changed instances                                  144 (0.29%): 49 added,
                                                   95 resized, 53 of them
                                                   moved
=============================  ==================  ==================

All 95 banned cells were drive-1 AOI and OAI cells from timing repair; the
frozen layout had no delay cell and no clock delay buffer, so the branch
that would replace one by a buffer never ran. The ECO's own checks passed:
no banned instance, hold buffers 0.55%, 0 of 8 macros and 0 of 423 pins
differ, the same outline, and scan shift through all eight chains (9,108
flops) on the ECO netlist. The whole sign-off run of E6 is recorded in the
README's targets table and below.

Whole sign-off of E6
====================

``make signoff-eco SIGNOFF_ARGS=--record`` ran the whole ECO configuration
on E6 at commit ``5c56395`` in 65 minutes, with the updated rules as each
corner's extraction rules and the updated technology LEF. It ended SIGNOFF
PASS, and ``make check-eco`` passed. A first whole run had been stopped
after it failed crossings ("1 crossings with no [[crossing]] entry:
u_regs.reg_running_q (clk_reg) to u_regs.u_reg_alive_sync.stage1_q
(clk_core)"), because the ECO configuration had been copied from the frozen
one before that crossing was listed there. The table below gives the
sign-off report's lines of the frozen run R11 and of E6, without times.

===========  =============================================================  =============================================================
Check        R11, frozen                                                    E6, ECO
===========  =============================================================  =============================================================
lock         PASS 2 of 2                                                    PASS 1 of 1
frozen       N/A the configuration freezes nothing                          PASS 6 of 6
rebuilt      PASS 1 of 1                                                    PASS 1 of 1
design       PASS 14 of 14                                                  PASS 14 of 14
size         PASS 2 of 2                                                    PASS 2 of 2
structure    PASS 7 of 7                                                    PASS 7 of 7
bench        PASS 17 of 17                                                  PASS 17 of 17
coverage     PASS 3 of 3                                                    PASS 3 of 3
crossings    PASS 11 of 11                                                  PASS 11 of 11
equiv        PASS 6 of 6                                                    PASS 6 of 6
grid         PASS 7 of 7                                                    PASS 7 of 7
antenna      PASS 1 of 1                                                    PASS 1 of 1
placement    PASS 4 of 4                                                    PASS 4 of 4
macros       PASS 7 of 7                                                    PASS 7 of 7
parasitics   PASS 3 of 3                                                    PASS 3 of 3
electrical   PASS 19 of 19                                                  PASS 19 of 19
corners      PASS 12 of 12                                                  PASS 15 of 15
slack        PASS 45 of 45                                                  PASS 45 of 45
gatesim      PASS 24 of 24                                                  PASS 24 of 24
power        PASS 5 of 5                                                    PASS 5 of 5
clocks       PASS 22 of 22                                                  PASS 22 of 22
constrained  PASS 19 of 19                                                  PASS 19 of 19
exceptions   PASS 3 of 3                                                    PASS 3 of 3
sdc          PASS 22 of 22                                                  PASS 22 of 22
routing      PASS 6 of 6                                                    PASS 6 of 6
ir           PASS 2 of 2                                                    PASS 2 of 2
mutants      PASS 3 of 3                                                    PASS 3 of 3
rtl          PASS 7 of 7                                                    PASS 7 of 7
lvs          PASS 10 of 10                                                  PASS 10 of 10
drc          PASS 3 of 3                                                    PASS 3 of 3
levels       N/A no macro is a hardened block with a gds and no netlist     N/A no macro is a hardened block with a gds and no netlist
goals        PASS 3 of 3                                                    PASS 4 of 4
faults       N/A no [[fault]] is listed for this run                        N/A no [[fault]] is listed for this run
record       N/A 17 figures were written to runs/signoff.csv, not compared  N/A 18 figures were written to runs/signoff.csv, not compared
===========  =============================================================  =============================================================

The frozen check reported "placement: frozen.except allows 53 changes",
the replaced cells that did not fit on their own origin. The main figures
before and after the ECO are below. The frozen figures are on the kit's
rules and the ECO's on the updated ones.

================================  ==================  ==================
Sign-off figure                   R11, frozen         E6, ECO
================================  ==================  ==================
Setup, func, ss / tt / ff         +0.965 / +3.784 /   +0.643 / +3.714 /
                                  +4.858 ns           +4.849 ns
Hold, func, ss / tt / ff          +0.551 / +0.264 /   +0.549 / +0.271 /
                                  +0.134 ns           +0.146 ns
Setup, shift, ss                  +16.780 ns          +16.764 ns
Wire capacitance, ss              790.3 pF            875.4 pF
Port-register skew                0.370 ns            0.399 ns
Clock slew, typical               113.9 ps            118.4 ps
Power, ss (estimate)              150.7 mW            151.6 mW
IR drop, VDD / VSS (estimate)     0.41% / 0.41%       0.41% / 0.41%
Placed cells, cell area (um2)     48,855, 589,231     48,904, 589,986
Cells added / resized / moved                         48 / 95 / 53
Change share (goal, under 0.10)                       0.0040
================================  ==================  ==================
