.. ===========================================================================
.. eco_timing.rst           ECO timing against sign-off extraction
.. ===========================================================================

===========================
ECO Timing Against Sign-off
===========================

The kit update ECO times its result on parasitics that it extracts itself
with the updated rules, while the sign-off command extracts the same layout
again with OpenRCX. On E6 at ss_100C_1v60 in func mode the ECO's own report
read setup +0.443 ns and the sign-off run +0.643 ns. This record traces the
difference of 200 ps net by net. The runs behind the new figures were
scratch sessions on the E6 and R11 databases at ss only, timed with the
libraries, constraints and SPEF reading of the ECO's timing script, and are
not kept.

::

    E6, ECO timing report, func
    setup slow                   wns    0.443 ns  tns     0.000 ns

    E6, sign-off run, func, ss_100C_1v60 (timing facts)
    worst   max     0.643123
    slack   max     setup   0       0.643123        u_issue.ev_orphans[0]$_DFF_PP0_/D

    E6, sign-off run, ss_100C_1v60 extraction log
    [INFO RCX-0045] Extract 50069 nets, 372544 rsegs, 372544 caps, 804912 ccs

Cause
=====

Both sides extract ss from the same file, the updated maximum rules that
eco/kit_update.py writes, with model index 0 and the same via resistance per
cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). Both time
with the same constraints and derates, and both count every coupling
capacitance as grounded at factor 1. The ECO's extraction takes the update
once, from the rules file alone. Its SPEF of E6 came out byte for byte the
same with the updated layer RC settings sourced, with the platform's
settings in their place, with none, and with the technology layers'
capacitance scaled by 1.12. The E6 DEF read over the kit's and over the
updated technology LEF gave two identical SPEFs with the same totals as the
ECO's. The update thus raised the ECO's total capacitance by 10.67%, against
10.71% for the sign-off extraction, and is neither doubled nor missed.

The difference lies in the two extractors and is present on the kit's
original rules as well. The ECO's extraction gives 6.5% more capacitance
than OpenRCX on both rule sets, with a fifth more to ground and a tenth less
as coupling. A least-squares fit of the per-net difference over the 49,726
nets of E6 against routed length per layer and via counts, with a
coefficient of determination of 0.60, places it on the vias. Each met1-met2
via reads 0.19 fF more (0.17 fF on the original rules), each li1-met1
contact 0.06 fF more, and met2 wire 0.008 fF/um (5%) more, while met1 and
met3 wire agree within 0.001 fF/um. A short net with two met1-met2 vias
therefore reads about 0.4 fF more, half as much again, and a long net with
fifty such vias about 10 fF more. Over the 28 nets of the ECO's worst path
the extra load adds 240 ps of data path delay.

The timers agree once they are given the same SPEF. The ECO's timing session
read +0.645 ns on the sign-off SPEF of E6, and OpenROAD, set up as the
sign-off command sets it up, read +0.441 ns on the ECO's SPEF. Each lies
within 2 ps of what the SPEF's own side reads with it.

The update itself widens the gap only a little. Per endpoint it rises by 14
to 29 ps, because the ECO's larger path capacitance takes the same 12% rise
and so gains more delay. The worst-slack gap on E6 rises further, from 127
ps on the original rules to 200 ps on the updated ones, because the two
extractions rank different paths worst. The sign-off worst is
u_issue.ev_orphans[0], whose gap is about 100 ps. The ECO's worst is a slot
CAM tag path through the buffer chain rebuffer5129 to rebuffer5132, whose
nets carry many met1-met2 vias and whose gap is 250 ps. The 60 ps that Kit
Update ECO Runs gives for the kit's rules was not reproduced. Timed in the
same way on the kit's maximum rules, R11 read +0.842 ns against its sign-off
+0.965 ns, a gap of 124 ps.

Fix
===

No fix was written. The ECO's treatment of the update is correct, so the
ECO scripts are unchanged and the ECO was not run again. Its own timing
stays about 0.2 ns pessimistic at ss against sign-off, and its repair
margins rest on the more pessimistic figure. Should the ECO's report follow
sign-off instead, its final timing can read the sign-off command's SPEF of
each corner, as a later ECO round would. That was not tried.

Extraction
==========

The sums below are over the nets of each SPEF of E6 at ss. The original
rules are the kit's maximum rules, extracted in the scratch runs.

::

    E6, ECO extraction, updated rules    49805 nets  total 932.196 pF  ground 594.149  coupling 338.046
    E6, sign-off SPEF, updated rules     49726 nets  total 875.398 pF  ground 498.438  coupling 376.959

The totals of both extractors on both rule sets are compared in the
following table.

==========================  ==============  ==============  ============
E6 at ss                    ECO extraction  OpenRCX         ECO / OpenRCX
==========================  ==============  ==============  ============
Total, original rules       842.3 pF        790.7 pF        1.065
Total, updated rules        932.2 pF        875.4 pF        1.065
Rise from the update        +10.67%         +10.71%
Ground, updated rules       594.1 pF        498.4 pF        1.192
Coupling, updated rules     338.0 pF        377.0 pF        0.897
==========================  ==============  ==============  ============

The nets of the ECO's worst path to u_slot_cam.tag_q[494] with the largest
part of the difference are listed below. Capacitance is the net's SPEF
total without pins. Both delays come from the ECO's timing session on E6,
on its own SPEF and on the sign-off SPEF, and each also carries the slower
input transition of the stage before.

=========  ==================  =========  ===========  ========  =========  =================
Net        Driver              Wire (um)  met1-met2    ECO (fF)  Sign-off   Stage delay, ECO
                                          vias                   (fF)       / sign-off (ns)
=========  ==================  =========  ===========  ========  =========  =================
net2392    inv_8 rebuffer2400  177        13           45.2      41.9       0.251 / 0.245
net7247    inv_8 rebuffer7255  597        37           157.1     150.6      0.451 / 0.439
net8635    buf_8 rebuffer8643  538        31           136.3     130.3      0.618 / 0.601
_01730_    xor2_1 _34421_      3.0        2            1.13      0.73       0.395 / 0.382
_01746_    and2_4 _34437_      283        16           78.1      74.8       0.692 / 0.678
net5122    buf_8 rebuffer5130  730        51           188.9     179.2      0.629 / 0.610
net5123    buf_8 rebuffer5131  780        43           201.7     194.1      0.728 / 0.705
net5124    buf_2 rebuffer5132  320        18           87.1      83.9       0.975 / 0.951
_14497_    o221ai_1 _47038_    3.9        2            1.47      1.03       0.139 / 0.131
=========  ==================  =========  ===========  ========  =========  =================

Worst paths
===========

The worst setup endpoints of E6 at ss in func mode are given below, with
the ECO timing on its own extraction, the sign-off run, and both extractors
on the kit's original rules from the scratch runs. The ECO's column
reproduces its report's +0.443 ns. All endpoints are the D pins of
clk_core registers, and slack is in ns with gaps in ps.

================================  ========  ========  ====  ==========  ==========  ====
Endpoint                          ECO,      Sign-off  Gap   ECO         OpenRCX     Gap
                                  E6        E6              extraction  extraction
                                                            original    original
================================  ========  ========  ====  ==========  ==========  ====
u_slot_cam.tag_q[494]             +0.443    +0.695    -252  +0.831      +1.058      -228
u_slot_cam.tag_q[659]             +0.468    +0.713    -245  +0.854      +1.075      -221
u_slot_cam.tag_q[516]             +0.469    +0.737    -268  +0.877      +1.118      -241
u_slot_cam.tag_q[450]             +0.481    +0.727    -246  +0.865      +1.087      -222
u_slot_cam.free_window_q[2]       +0.514    +0.708    -194  +0.826      +1.002      -175
u_slot_cam.tag_q[197]             +0.520    +0.764    -244  +0.951      +1.173      -222
u_slot_cam.tag_q[670]             +0.534    +0.790    -256  +0.936      +1.167      -231
u_issue.ev_orphans[0]             +0.537    +0.643    -106  +0.860      +0.953      -92
u_slot_cam.tag_q[384]             +0.538    +0.798    -260  +0.942      +1.177      -235
u_issue.read_slots[2]             +0.613    +0.740    -127  +0.959      +1.065      -106
u_issue.ev_samples[0]             +0.639    +0.745    -106  +0.973      +1.065      -92
Worst of the design               +0.443    +0.643    -200  +0.826      +0.953      -127
================================  ========  ========  ====  ==========  ==========  ====

On R11 the same comparison gave +0.842 against +0.966 ns on the original
rules and +0.455 against +0.660 ns on the updated ones, each pair the ECO's
extraction against OpenRCX run as the sign-off command runs it. The R11
sign-off run itself read +0.965 ns.

Not checked
===========

Only ss and func mode were compared. The tt and ff corners with the
nominal and minimum rules, hold, and shift mode were not compared net by
net. The via attribution is a statistical fit over whole nets and was not
confirmed on the geometry of single vias, and it was not judged which
extractor is closer to the silicon. The source of the 60 ps figure for the
kit's rules was not found. At u_slot_cam.free_window_q[6] the two timers
differ by 16 ps on the same SPEF, which was not traced.
