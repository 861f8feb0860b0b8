.. ===========================================================================
.. release.rst              Release runs
.. ===========================================================================

=============
Release Runs
=============

Release 1.6
===========

Release 1.6 was judged from a fresh clone of commit ``298cd30`` with an
empty build folder, a link to a new empty folder under the machine's cache,
and an empty HOME. ``make eco`` synthesized and built R17, the kit update
and E11 in 3.9 min. ``make signoff SIGNOFF_ARGS=--release`` then ran the
whole sign-off run of R17 and of E11 with the release bars and their own
checks in 96.8 min, with CI on another clone beside it for its first
24 min, and ``make handoff handoff-check`` ran beside it and passed 70 of
70. The verdicts were:

::

    SIGNOFF PASS navsari_dwp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults

The record check passed 19 of 19 on R17 and 20 of 20 on E11 against
runs/signoff.csv, written by the run with ``--record`` from a fresh clone
of ``e77aa87`` (Release 1.6 Frame Order Fix and R17 and E11). ``make
check-overflow`` in the same clone gave 21 tracks on R17 and 25 on E11,
against 37. CI (``.ci/run`` on a fresh clone with an empty HOME) passed on
``e77aa87`` in 23.4 min and on ``298cd30`` in 24.3 min.

Release 1.5
===========

Release 1.5 was judged from a fresh clone of commit ``45e6b6b`` with an
empty build folder, a link to a new empty folder under the machine's cache,
and an empty HOME. ``make eco`` synthesized and built R16, the kit update
and E10 in 3.7 min. ``make signoff SIGNOFF_ARGS=--release`` then ran the
whole sign-off run of R16 and of E10 with the release bars and their own
checks in 73.8 min, and ``make handoff handoff-check`` ran beside it and exited 0. The
verdicts were:

::

    SIGNOFF PASS navsari_dwp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults

The record check passed 19 of 19 on R16 and 20 of 20 on E10 against runs/signoff.csv,
written by the run with ``--record`` from a fresh clone of ``3625372``
(Release 1.5 Frame Tag Fix, Overflow Runs and R16 and E10). ``make
check-overflow`` in the same clone gave 6 tracks on R16 and 5 on E10, against 37. CI (``.ci/run`` on a fresh
clone with an empty HOME) passed on ``3625372`` in 22.8 min, beside the
record run.

Release 1.4
===========

Release 1.4 was judged from a fresh clone of commit ``7aa3c87`` with an
empty build folder, a link to a new empty folder under the machine's cache,
and an empty HOME. ``make eco`` synthesized and built R15, the kit update
and E9 in 3.1 min, and ``make signoff-eco SIGNOFF_ARGS=--release`` ran E9's
whole sign-off run with the release bars and its own checks in 31.8 min.
It exited 0 with the verdict:

::

    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults

The record check compared E9's main figures with runs/signoff.csv, written
by the run with ``--record`` from a fresh clone of ``b937752`` (Release 1.4
Fault Fixes and the R15 and E9 Runs), where R15 and E9 both passed. R15 was
not run again with the release bars, for want of time. CI (``.ci/run`` on a
fresh clone with an empty HOME) passed on ``b937752`` in 20.0 min and on
``7aa3c87`` in 19.1 min.

Release 1.3
===========

Release 1.3 was built and judged from a fresh clone of commit ``3aea6db``
with an empty build folder, a link to a new empty folder under the
machine's cache, and an empty HOME. ``make rev3-eco`` synthesized the
frozen RTL, built R14, the kit update and E8, M1 from revision 2's patches,
and M2 from revision 3's, in 4.2 min. ``make signoff-rev3
SIGNOFF_ARGS=--release`` then ran M2's whole sign-off run with the release
bars and its own checks, and ``make handoff handoff-check`` ran beside it.
Both exited 0, and the whole run took 35.2 min. The verdict was:

::

    SIGNOFF PASS navsari_dwp-rev3: 31 passed; not applicable: lock, levels, faults

The record check passed 19 of 19 against runs/signoff.csv. Every figure
equals that of the run with ``--record`` (Revision 3 and the Second Metal
ECO (M2) Runs): 105.67 mW, setup +0.579 ns at ss, hold +0.128 ns at ff
(+0.367 at ss, +0.216 at tt), 29 of 30 and 19 of 20 mutants, 99.38% of
lines and 98.30% of branches. M2's DEF is identical to the record run's,
and its GDS equal apart from the dates of its headers. The own checks
passed: every instance of M1 in its cell and place with 0 added, removed,
resized or moved, 35 spares taken and 1,901 kept, all eight chains shifted
with 0 wrong, and no unknown control output after each reset on the
revision 3 RTL and on M2's netlist. The hand-off check passed 140 of 140,
M2's views included. M2's clock tree paths in its Liberty models equal
M1's within 0.01 ns at all three corners.

The part times are given below.

=================================================================  =======  ==========
Part                                                               Threads  Time
=================================================================  =======  ==========
Synthesis, R14, E8, M1 and M2 to GDS, with their netlists          8, 4     4.2 min
Sign-off of M2 (DRC 30.0 min of it) and its own checks             8, 4     31.0 min
Hand-off views of the four layouts and their check, beside it      4        4.5 min
All                                                                         35.2 min
=================================================================  =======  ==========

R14, E8 and M1 were not signed off again. They are release 1.2's layouts:
rebuilt from a fresh clone of ``677a8f5`` their DEFs equal those of main
and their GDS streams are equal apart from their dates, and with the bench
of 1.3 their function checks fail only the runs that signoff/pending lists
for them (Revision 3 and the Second Metal ECO (M2) Runs, section 4).

Release 1.2
===========

Release 1.2 was built and judged from a fresh clone of commit ``677a8f5``
with an empty build folder, a link to a new empty folder under the
machine's cache, with an empty HOME. ``make signoff SIGNOFF_ARGS=--release``
synthesized, built the frozen layout R14 with its spare-cell pool to GDS,
ran its whole sign-off run with the release bars and its own checks, then
built the kit update and the ECO E8 on R14 with E8's sign-off run and own
checks, then applied revision 2's patches to a copy of the sources, built
the metal-only ECO M1 on E8, and ran M1's sign-off run and own checks. It
exited 0 after 179.8 minutes. ``make handoff handoff-check`` followed in the
same clone and exited 0. The verdicts were:

::

    SIGNOFF PASS navsari_dwp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS navsari_dwp-metal: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in the clone, because no lock folder
lies beside it. In the working checkout ``signoff lock`` passed on commit
``677a8f5``, and M1's run with ``--record`` passed its lock check 1 of 1.
signoff/pending was empty on the release commit.

The three layouts came out equal to those of the runs with ``--record``
(Sign-off of R14, E8 and M1), as kept in the working checkout's build
folder: the synthesized netlist has the same checksum, the frozen, ECO and
metal-ECO DEFs are identical apart from their header lines, and the metal
ECO wrote the same list of spares taken. The record check passed 19 of 19,
20 of 20 and 19 of 19. The figures below are those of this run.

- **R14**: power 104.90 mW (goal 135.6 mW, an estimate on the SRAM's
  typical model), setup +0.952 ns at ss, hold +0.069 ns at ff, a
  port-register skew of clk_core of 0.235 ns at ss, clock slew 110.1 ps, IR
  drop 0.29% (an estimate), 50,496 placed cells.
- **E8**: power 105.65 mW (goal 136.4 mW, an estimate), setup +0.579 ns,
  hold +0.128 ns, skew 0.214 ns, clock slew 115.1 ps, IR drop 0.29%, 50,742
  placed cells, a change share of 0.62% by the sign-off goal.
- **M1**: power 105.66 mW (goal 136.4 mW, an estimate), setup +0.579 ns,
  hold +0.128 ns, skew 0.212 ns, clock slew 115.1 ps, IR drop 0.29%, 0
  cells added, removed, moved or resized, and base layers, pins, pin order,
  outline, met5 and via4 unchanged against E8.

Every figure of M1 equals its record run's. Those of R14 and E8 equal
theirs apart from three kinds:

- the mutants caught, now 28 of 30 and 19 of 20 on all three, where the
  record runs of R14 and E8 caught 27 and 28 of 30 and 17 of 20 with the
  bench from before the tests for mutants 13, 97 and 109;
- line and branch coverage, 99.37% and 98.26% against 99.02% and 97.83%,
  with the same bench change;
- power, 0.0001 mW lower on each, within the record check's bar. Its
  cause was not traced; the layouts are identical.

The own checks passed on all three. On R14: scan shift through all eight
chains (0 wrong bits), known outputs after each reset on the RTL and the
synthesized netlist, and the layout limits (hold buffers 1.71%, 43 banned
cells projected for the ECO). On E8: no banned cell, hold buffers 1.86%,
289 instances changed (0.57%), every spare and tie kept, macros, pins and
outline as in R14, and scan shift through all eight chains. On M1: no
banned cell, hold buffers 1.86%, 0 instances changed, every spare and tie
in its cell and place, scan shift through all eight chains, and known
outputs after each reset on the patched RTL and on M1's netlist.

``make handoff-check`` passed 105 of 105 on the views of the three
layouts. Every view equals byte for byte the one written in the working
checkout from the record runs' layouts, apart from the GDS streams, which
are equal once the dates in their library and cell headers are left out.
The LEF abstract is 248,959 bytes for each layout; E8's and M1's are
identical, and R14's differs from them only in the antenna figures of
two input pins, whose nets the ECO changed.

The parts of the run took the times below, from the time stamps of its
files and log. The other top targets ran beside the frozen design's
sign-off, and a build of R13 for the clk_pix trace (Sign-off of R14, E8 and
M1, clk_pix Insertion Delay) beside E8's, all at a lower scheduling
priority.

=========================================================  =======  ==========
Part                                                       Threads  Time
=========================================================  =======  ==========
Synthesis                                                  4        17 s
Frozen layout, floorplan to GDS, and its routed netlist    8        3.8 min
Sign-off of R14, its DRC check 50.9 min                    8        50.9 min
Own checks of R14                                          4        47 s
Kit update, ECO, its GDS, netlist and timing               4        2.9 min
Sign-off of E8, its DRC check 53.9 min                     8        54.0 min
Own checks of E8                                           4        39 s
Patched sources, metal ECO, its GDS, netlist and timing    4        3.1 min
Sign-off of M1, its DRC check 62.3 min                     8        62.5 min
Own checks of M1                                           4        45 s
``make signoff`` in all                                             179.8 min
``make handoff handoff-check``                             4, 1     8.9 min
=========================================================  =======  ==========

The other top targets were each run alone, in one call, from their own
fresh clone of commit ``677a8f5`` with an empty build folder, one after
another at the lowest scheduling priority beside the release run, so their
times are longer than on an idle machine. Each exited 0.
``make check-overflow`` read 22, 30 and 31 tracks for R14, E8 and M1,
against the target of 37, and ``make check-metal-exhaust`` stopped the
mapping with "no spare dfrtp_2 left".

===================  ==========
Target               Time
===================  ==========
kit-update           1 s
early                6.4 min
equiv-placed         1.6 min
equiv-gating         1.8 min
check-own            1.4 min
equiv-routed         3.9 min
check-eco            5.6 min
check-metal          6.8 min
check-metal-exhaust  5.1 min
equiv-metal-synth    47 s
equiv-metal          10.0 min
check-overflow       6.6 min
handoff-compare      6.1 min
crossings-placed     2.0 min
===================  ==========

The checks of the three runs are listed below, without times.

===========  ==========================================================  ==========================================================  ==========================================================
Check        Frozen (R14)                                                Kit update (E8)                                             Metal ECO (M1)
===========  ==========================================================  ==========================================================  ==========================================================
lock         N/A no lock folder lies beside the clone                    N/A no lock folder lies beside the clone                    N/A no lock folder lies beside the clone
design       PASS 14 of 14                                               PASS 14 of 14                                               PASS 14 of 14
bench        PASS 17 of 17                                               PASS 17 of 17                                               PASS 17 of 17
coverage     PASS 3 of 3                                                 PASS 3 of 3                                                 PASS 3 of 3
mutants      PASS 3 of 3                                                 PASS 3 of 3                                                 PASS 3 of 3
gatesim      PASS 24 of 24                                               PASS 24 of 24                                               PASS 24 of 24
size         PASS 2 of 2                                                 PASS 2 of 2                                                 PASS 2 of 2
equiv        PASS 6 of 6                                                 PASS 6 of 6                                                 PASS 6 of 6
rtl          PASS 7 of 7                                                 PASS 7 of 7                                                 PASS 7 of 7
structure    PASS 7 of 7                                                 PASS 7 of 7                                                 PASS 7 of 7
crossings    PASS 11 of 11                                               PASS 11 of 11                                               PASS 11 of 11
frozen       N/A the configuration freezes nothing                       PASS 6 of 6                                                 PASS 6 of 6
placement    PASS 4 of 4                                                 PASS 4 of 4                                                 PASS 4 of 4
macros       PASS 7 of 7                                                 PASS 7 of 7                                                 PASS 7 of 7
grid         PASS 7 of 7                                                 PASS 7 of 7                                                 PASS 7 of 7
routing      PASS 6 of 6                                                 PASS 6 of 6                                                 PASS 6 of 6
antenna      PASS 1 of 1                                                 PASS 1 of 1                                                 PASS 1 of 1
power        PASS 5 of 5                                                 PASS 5 of 5                                                 PASS 5 of 5
ir           PASS 2 of 2                                                 PASS 2 of 2                                                 PASS 2 of 2
drc          PASS 3 of 3                                                 PASS 3 of 3                                                 PASS 3 of 3
lvs          PASS 10 of 10                                               PASS 10 of 10                                               PASS 10 of 10
corners      PASS 12 of 12                                               PASS 15 of 15                                               PASS 15 of 15
parasitics   PASS 3 of 3                                                 PASS 3 of 3                                                 PASS 3 of 3
slack        PASS 45 of 45                                               PASS 45 of 45                                               PASS 45 of 45
clocks       PASS 22 of 22                                               PASS 22 of 22                                               PASS 22 of 22
electrical   PASS 19 of 19                                               PASS 19 of 19                                               PASS 19 of 19
sdc          PASS 22 of 22                                               PASS 22 of 22                                               PASS 22 of 22
constrained  PASS 19 of 19                                               PASS 19 of 19                                               PASS 19 of 19
exceptions   PASS 3 of 3                                                 PASS 3 of 3                                                 PASS 3 of 3
rebuilt      PASS 1 of 1                                                 PASS 1 of 1                                                 PASS 1 of 1
levels       N/A no macro is a hardened block with a gds and no netlist  N/A no macro is a hardened block with a gds and no netlist  N/A no macro is a hardened block with a gds and no netlist
goals        PASS 4 of 4                                                 PASS 5 of 5                                                 PASS 8 of 8
faults       N/A no [[fault]] is listed for this run                     N/A no [[fault]] is listed for this run                     N/A no [[fault]] is listed for this run
record       PASS 19 of 19                                               PASS 20 of 20                                               PASS 19 of 19
===========  ==========================================================  ==========================================================  ==========================================================

Release 1.1
===========

Release 1.1 was built and judged from a fresh clone of commit ``58fbda1``
with an empty build folder, a link to a new empty folder under the
machine's cache, with an empty HOME. ``make signoff SIGNOFF_ARGS=--release``
synthesized, built the frozen layout R13 to GDS, ran its whole sign-off run
with the release bars and its own checks, then built the kit update and the
ECO E7 on R13, and ran E7's whole sign-off run with the release bars and its
own checks. It exited 0. ``make handoff handoff-check`` followed in the same
clone and exited 0. The verdicts were:

::

    SIGNOFF PASS navsari_dwp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in the clone, because no lock folder
lies beside it. In the working checkout it passed 3 of 3 on commit
``cb28d41`` (Sign-off of R13 and E7), and no locked file has changed since.
signoff/pending was empty on the release commit.

Both layouts came out equal to those of the runs with ``--record`` on
commit ``cb28d41``: the synthesized netlist has the same checksum, the
frozen and ECO DEFs are identical apart from their header lines, the ECO
netlists have the same checksum and the ECO wrote the same list of changes.
The record check passed 19 of 19 and 20 of 20, and every figure of the
reports equalled runs/signoff.csv to its printed precision. The frozen
design read power 104.86 mW (goal 135.6 mW, an estimate on the SRAM's
typical model), setup +1.447 ns at ss, hold +0.068 ns at ff, a
port-register skew of clk_core of 0.267 ns at ss, clock slew 110.0 ps,
IR drop 0.29% and 48,279 placed cells. The ECO read power 105.62 mW (goal
136.4 mW), setup +1.300 ns, hold +0.143 ns, a port-register skew of clk_core
of 0.241 ns at ss, clock slew 115.5 ps, IR drop 0.29%, 48,438 placed cells
and a change share of 0.64% by the sign-off goal.

The own checks passed on both. On the frozen design: scan shift through all
eight chains (0 wrong bits), known outputs after each reset on the RTL and
the synthesized netlist, and the layout limits (hold buffers 1.83%, 94
banned cells projected for the ECO). On the ECO: no banned cell, hold
buffers 1.93%, 253 instances changed (0.52%), macros, pins and outline as
in R13, and scan shift through all eight chains (0 wrong bits).

``make handoff-check`` passed 70 of 70 on the views of both layouts. The
LEF abstracts, Liberty models, constraints and netlists of both layouts equal
those written from the runs on commit ``cb28d41``, apart from date lines.
The abstract is 249,497 bytes for each layout, and the two are identical.

``make check-overflow`` did not exist on the release commit. Run from
commit ``83aa43a`` on the two databases of this release run, it read 36
tracks for R13 and 31 for E7, against the target of 37.

The parts of the run took the times below, from the time stamps of its
files and log.

=========================================================  =======  ==========
Part                                                       Threads  Time
=========================================================  =======  ==========
Synthesis                                                  4        20 s
Frozen layout, floorplan to GDS, and its routed netlist    8        3.6 min
Sign-off of the frozen design, its DRC check 64.2 min      8        64.2 min
Own checks of the frozen design                            4        46 s
Kit update, ECO, its GDS, netlist and timing               4        3.3 min
Sign-off of the ECO, its DRC check 61.4 min                8        61.5 min
Own checks of the ECO                                      4        43 s
``make signoff`` in all                                             134.7 min
``make handoff handoff-check``                             4, 1     4.9 min
=========================================================  =======  ==========

The other top targets were each run alone, in one call, from their own
fresh clone of commit ``58fbda1`` with an empty build folder. They ran one
after another beside the release run, at the lowest scheduling priority, so
their times are longer than on an idle machine. Each exited 0.

===================  ==========
Target               Time
===================  ==========
kit-update           2 s
early                7.8 min
equiv-placed         2.0 min
equiv-gating         2.0 min
check-own            1.6 min
equiv-routed         5.0 min
check-eco            7.3 min
handoff-check        11.6 min
===================  ==========

The checks of both runs are listed below, without times.

===========  ==========================================================  ==========================================================
Check        Frozen (R13)                                                ECO (E7)
===========  ==========================================================  ==========================================================
lock         N/A no lock folder lies beside the clone                    N/A no lock folder lies beside the clone
design       PASS 14 of 14                                               PASS 14 of 14
bench        PASS 17 of 17                                               PASS 17 of 17
coverage     PASS 3 of 3                                                 PASS 3 of 3
mutants      PASS 3 of 3                                                 PASS 3 of 3
gatesim      PASS 24 of 24                                               PASS 24 of 24
size         PASS 2 of 2                                                 PASS 2 of 2
equiv        PASS 6 of 6                                                 PASS 6 of 6
rtl          PASS 7 of 7                                                 PASS 7 of 7
structure    PASS 7 of 7                                                 PASS 7 of 7
crossings    PASS 11 of 11                                               PASS 11 of 11
frozen       N/A the configuration freezes nothing                       PASS 6 of 6
placement    PASS 4 of 4                                                 PASS 4 of 4
macros       PASS 7 of 7                                                 PASS 7 of 7
grid         PASS 7 of 7                                                 PASS 7 of 7
routing      PASS 6 of 6                                                 PASS 6 of 6
antenna      PASS 1 of 1                                                 PASS 1 of 1
power        PASS 5 of 5                                                 PASS 5 of 5
ir           PASS 2 of 2                                                 PASS 2 of 2
drc          PASS 3 of 3                                                 PASS 3 of 3
lvs          PASS 10 of 10                                               PASS 10 of 10
corners      PASS 12 of 12                                               PASS 15 of 15
parasitics   PASS 3 of 3                                                 PASS 3 of 3
slack        PASS 45 of 45                                               PASS 45 of 45
clocks       PASS 22 of 22                                               PASS 22 of 22
electrical   PASS 19 of 19                                               PASS 19 of 19
sdc          PASS 22 of 22                                               PASS 22 of 22
constrained  PASS 19 of 19                                               PASS 19 of 19
exceptions   PASS 3 of 3                                                 PASS 3 of 3
rebuilt      PASS 1 of 1                                                 PASS 1 of 1
levels       N/A no macro is a hardened block with a gds and no netlist  N/A no macro is a hardened block with a gds and no netlist
goals        PASS 4 of 4                                                 PASS 5 of 5
faults       N/A no [[fault]] is listed for this run                     N/A no [[fault]] is listed for this run
record       PASS 19 of 19                                               PASS 20 of 20
===========  ==========================================================  ==========================================================

Release 1.0.1
=============

Release 1.0.1 was built and judged from a fresh clone of commit
``41b058b`` with an empty build folder, a link to a new empty folder under
the machine's cache. One command built everything and ran both whole
sign-off runs with the release bars, then the own checks of each:
``make signoff SIGNOFF_ARGS=--release``. ``make handoff`` and
``make handoff-check`` followed in the same clone. With ``--release`` every
check of a plain run is made, an open item fails, and the record check
compares the main figures with runs/signoff.csv, so the one run stands for
both the plain sign-off and the release check. A plain ``make signoff``
was not run again before it. The verdicts were:

::

    SIGNOFF PASS navsari_dwp: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS navsari_dwp-eco: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in the clone, because no lock folder
lies beside it. In the working checkout, on the commit that introduced the
shared settings, it passed 2 of 2 on the frozen configuration and 1 of 1 on
the ECO's, and no locked file has changed since.

The frozen layout and the ECO layout came out equal to R11 and E6: the
synthesized netlist has the same checksum, both DEFs are identical apart
from their headers, and the ECO wrote the same list of moved cells. Every
recorded figure equalled runs/signoff.csv, and the record check passed 19
of 19 and 20 of 20. The frozen design read setup +0.965 ns, hold +0.134 ns,
48,855 placed cells and a port-register skew of 0.370 ns. The ECO read setup
+0.643 ns, hold +0.146 ns, 48,904 placed cells, a change share of 0.0040
and a port-register skew of 0.399 ns.

The parts of the run took the times below, from the time stamps of its log.

=========================================================  =======  ==========
Part                                                       Threads  Time
=========================================================  =======  ==========
Synthesis                                                  4        21 s
Frozen layout, floorplan to GDS, and its routed netlist    8        3.4 min
Sign-off of the frozen design, its DRC check 60.5 min      8        60.6 min
Own checks of the frozen design                            4        19 s
Kit update, ECO, its GDS, netlist and timing               4        3.5 min
Sign-off of the ECO, its DRC check 62.2 min                8        62.3 min
Own checks of the ECO                                      4        under 1 min
``make signoff`` in all                                             131.6 min
``make handoff``, views of both layouts                    4        4.9 min
``make handoff-check``                                     1        21 s
=========================================================  =======  ==========

The own checks passed on both. On the frozen design they are scan shift
through all eight chains, known outputs after each reset on the RTL and the
synthesized netlist, and the layout limits. On the ECO they are the banned
count (0), hold buffers (0.55%), change share (0.29%), macros, pins, outline
and scan shift.

``make handoff-check`` passed 70 of 70 on the views of both layouts. The new LEF abstract is 211,988 bytes for each
layout, with 111 obstruction rectangles, and the two abstracts are
identical. The Liberty models of both layouts equal those of release 1.0.

The other top targets were then each run alone, in one call, from a fresh
clone of commit ``d12fd54`` with an empty build folder. That commit adds
only the hand-off views as a prerequisite of their check. Each exited 0, in
the times below.

===================  ==========
Target               Time
===================  ==========
kit-update           1 s
early                7.0 min
equiv-placed         2.5 min
check-own            1.8 min
equiv-routed         4.3 min
check-eco            5.6 min
handoff-check        11.2 min
===================  ==========

The checks of both runs are listed below, without times.

===========  ==========================================================  ==========================================================
Check        Frozen (R11)                                                ECO (E6)
===========  ==========================================================  ==========================================================
lock         N/A no lock folder lies beside the clone                    N/A no lock folder lies beside the clone
design       PASS 14 of 14                                               PASS 14 of 14
bench        PASS 17 of 17                                               PASS 17 of 17
coverage     PASS 3 of 3                                                 PASS 3 of 3
mutants      PASS 3 of 3                                                 PASS 3 of 3
gatesim      PASS 24 of 24                                               PASS 24 of 24
size         PASS 2 of 2                                                 PASS 2 of 2
equiv        PASS 6 of 6                                                 PASS 6 of 6
rtl          PASS 7 of 7                                                 PASS 7 of 7
structure    PASS 7 of 7                                                 PASS 7 of 7
crossings    PASS 11 of 11                                               PASS 11 of 11
frozen       N/A the configuration freezes nothing                       PASS 6 of 6
placement    PASS 4 of 4                                                 PASS 4 of 4
macros       PASS 7 of 7                                                 PASS 7 of 7
grid         PASS 7 of 7                                                 PASS 7 of 7
routing      PASS 6 of 6                                                 PASS 6 of 6
antenna      PASS 1 of 1                                                 PASS 1 of 1
power        PASS 5 of 5                                                 PASS 5 of 5
ir           PASS 2 of 2                                                 PASS 2 of 2
drc          PASS 3 of 3                                                 PASS 3 of 3
lvs          PASS 10 of 10                                               PASS 10 of 10
corners      PASS 12 of 12                                               PASS 15 of 15
parasitics   PASS 3 of 3                                                 PASS 3 of 3
slack        PASS 45 of 45                                               PASS 45 of 45
clocks       PASS 22 of 22                                               PASS 22 of 22
electrical   PASS 19 of 19                                               PASS 19 of 19
sdc          PASS 22 of 22                                               PASS 22 of 22
constrained  PASS 19 of 19                                               PASS 19 of 19
exceptions   PASS 3 of 3                                                 PASS 3 of 3
rebuilt      PASS 1 of 1                                                 PASS 1 of 1
levels       N/A no macro is a hardened block with a gds and no netlist  N/A no macro is a hardened block with a gds and no netlist
goals        PASS 3 of 3                                                 PASS 4 of 4
faults       N/A no [[fault]] is listed for this run                     N/A no [[fault]] is listed for this run
record       PASS 19 of 19                                               PASS 20 of 20
===========  ==========================================================  ==========================================================

Release 1.0
===========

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
