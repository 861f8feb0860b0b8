.. ===========================================================================
.. release.rst              Release runs of both configurations
.. ===========================================================================

=============
Release Runs
=============

Release 1.0 was judged by the sign-off command with ``--release`` on both
configurations, each in a whole run of its own, one after the other:
``make signoff-frozen SIGNOFF_ARGS=--release`` on commit ``2fe6d81`` (66
minutes) and ``make signoff-eco SIGNOFF_ARGS=--release`` on commit
``9ea9693`` (65 minutes). The layouts were those of R11 and E6, which the
stage stamps kept, since no input of them had changed. With ``--release``
an open item fails, and the record check compares the figures with
runs/signoff.csv. The verdicts were:

::

    SIGNOFF PASS navsari_dwp: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 32 passed; not applicable: levels, faults

The own checks passed after each run: scan shift, known outputs after each
reset and the layout limits on the frozen design, and the banned count,
hold buffers, change share, macros, pins, outline and scan shift on the ECO.
The checks of both runs are listed below, without times.

===========  ==========================================================  ==========================================================
Check        Frozen (R11)                                                ECO (E6)
===========  ==========================================================  ==========================================================
lock         PASS 2 of 2                                                 PASS 1 of 1
frozen       N/A the configuration freezes nothing                       PASS 6 of 6
rebuilt      PASS 1 of 1                                                 PASS 1 of 1
design       PASS 14 of 14                                               PASS 14 of 14
size         PASS 2 of 2                                                 PASS 2 of 2
structure    PASS 7 of 7                                                 PASS 7 of 7
bench        PASS 17 of 17                                               PASS 17 of 17
coverage     PASS 3 of 3                                                 PASS 3 of 3
equiv        PASS 6 of 6                                                 PASS 6 of 6
crossings    PASS 11 of 11                                               PASS 11 of 11
grid         PASS 7 of 7                                                 PASS 7 of 7
macros       PASS 7 of 7                                                 PASS 7 of 7
placement    PASS 4 of 4                                                 PASS 4 of 4
parasitics   PASS 3 of 3                                                 PASS 3 of 3
electrical   PASS 19 of 19                                               PASS 19 of 19
corners      PASS 12 of 12                                               PASS 15 of 15
slack        PASS 45 of 45                                               PASS 45 of 45
antenna      PASS 1 of 1                                                 PASS 1 of 1
gatesim      PASS 24 of 24                                               PASS 24 of 24
power        PASS 5 of 5                                                 PASS 5 of 5
clocks       PASS 22 of 22                                               PASS 22 of 22
constrained  PASS 19 of 19                                               PASS 19 of 19
exceptions   PASS 3 of 3                                                 PASS 3 of 3
sdc          PASS 22 of 22                                               PASS 22 of 22
routing      PASS 6 of 6                                                 PASS 6 of 6
ir           PASS 2 of 2                                                 PASS 2 of 2
mutants      PASS 3 of 3                                                 PASS 3 of 3
rtl          PASS 7 of 7                                                 PASS 7 of 7
lvs          PASS 10 of 10                                               PASS 10 of 10
drc          PASS 3 of 3                                                 PASS 3 of 3
levels       N/A no macro is a hardened block with a gds and no netlist  N/A no macro is a hardened block with a gds and no netlist
goals        PASS 3 of 3                                                 PASS 4 of 4
faults       N/A no [[fault]] is listed for this run                     N/A no [[fault]] is listed for this run
record       PASS 19 of 19                                               PASS 20 of 20
===========  ==========================================================  ==========================================================
