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
README's targets table and in Closure Sign-off.
