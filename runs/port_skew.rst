.. ===========================================================================
.. port_skew.rst            Port-register skew of clk_core, R10 to E6
.. ===========================================================================

===============================
Port-Register Skew of clk_core
===============================

The sign-off command measures how far the clock arrival at each register on
a port path lies from the mean arrival of all registers of its clock, taken
midway between early and late arrival with the SDC's derates, at every
corner. For clk_core that figure rose from 0.139 ns on R10 to 0.370 ns on
R11 and 0.399 ns on the ECO E6, all at ss_100C_1v60. The command allows a
design with macros the larger of 3% of the period and 0.5 ns, so all three
pass, but E6 lies above 3% of the clk_core period (0.370 ns).

The figures of R10 and E6 come from their sign-off runs. R11's sign-off
folder was empty, so its timing checks were run again with
``signoff run signoff/navsari_dwp.toml --only timing`` and gave the recorded
0.370 ns. The clock paths were then traced in scratch sessions of the layout
tool on the three routed databases, with the sign-off command's SPEF of each
run, the functional SDC and OpenROAD's path reports, pin arrival queries and
database walks. Those sessions are not kept. Their arrivals agree with the
sign-off command's within 2 ps at every clk_core register.

::

    R10, sign-off run, clocks check
    port_skew/func/ss_100C_1v60/clk_core  pass  0.13903 ns (at most 0.5),
      g_ring_bank[0].u_ring_bank.captured[2]$_DFFE_PP0P_/CLK at 3.578, mean 3.717

    R11, sign-off timing checks run again
    port_skew/func/ss_100C_1v60/clk_core  pass  0.36963 ns (at most 0.5),
      u_staging.g_bank[3].write_mask_q[0]$_DFF_PP0_/CLK at 3.292, mean 3.662

    E6, sign-off run, clocks check
    port_skew/func/ss_100C_1v60/clk_core  pass  0.39943 ns (at most 0.5),
      u_staging.g_bank[3].write_mask_q[0]$_DFF_PP0_/CLK at 3.423, mean 3.823

Cause
=====

Of the 270 clk_core port registers, 258 sit at the cell and tile stream
ports and 12 are scan-chain ends, because scan_in reaches a scan input with
a setup check and scan_out is timed from the last flop. The trunk script
puts the stream registers on one tap and one leaf tree, but the chain ends
stay on the tap of their slice. Each chain runs from the west edge to the
east edge, so in both runs five ends hang on the west edge tree (tap
``w_w_w``) and five on the east edge tree (``e_e_e``). In the tables, tap
names drop the prefix ``clk_core_trunk_``.

In R10 both edge trees were earlier than the port tap's tree by the
placement estimate, so the balance step after the tree builder put a clkbuf_8
ahead of each. After routing they came out level with the port tap tree, and
the worst port register lay 0.139 ns early. In R11 the port tap's tree was
estimated at 3.701 ns late latency, and the edge trees at 3.689 and
3.647 ns, inside the 0.08 ns band of the balance, so neither got a buffer.
From the placement estimate to the routed extraction the edge trees lose
0.08 to 0.22 ns against the port tap tree in both runs. In R11 that left the
east edge tree 0.22 ns ahead of the port tap tree, and its chain end
u_staging.g_bank[3].write_mask_q[0] (scan_out[1]) became the earliest port
register.

The mean that the command measures against sits above the port tap tree as
well. The balance only delays early trees, against the port tap, and never
pulls a late one in. In R11 the ``w_e_e`` tree holds 2,632 registers and
lies 0.27 ns above the mean. Its tap drives five first-level inverters
(inv_2 to inv_16) on 715 um of wire, where every other tap drives one or two
cells, and the tap buffer takes 0.602 ns against 0.313 ns at the ``e_e_e``
tap. The stream registers therefore sit 0.16 to 0.19 ns below the mean,
against 0.11 to 0.14 ns in R10. The latest port register,
g_lane[1].u_lane.vertical_fraction_y_q[1] (scan_out[2]), is a chain end on
that late tree. The path reports below show both clock paths of R11 at ss,
as late arrival.

::

    R11, layout tool, report_checks -format full_clock_expanded, ss_100C_1v60
    Fanout      Cap    Delay     Time   Description
         1    0.048    0.313    2.554 ^ clk_core_trunk_e_e_e/X (sky130_fd_sc_hd__clkbuf_16)
         3    0.134    0.129    2.683 v clkbuf_0_clk_core_trunk_e_e_e_out/Y (sky130_fd_sc_hd__inv_16)
         1    0.061    0.298    2.981 v clkbuf_2_1_0_clk_core_trunk_e_e_e_out/X (sky130_fd_sc_hd__buf_8)
         3    0.169    0.196    3.177 ^ clkbuf_3_1_0_clk_core_trunk_e_e_e_out/Y (sky130_fd_sc_hd__clkinv_16)
         3    0.141    0.167    3.344 v clkbuf_4_4__f_clk_core_trunk_e_e_e_out/Y (sky130_fd_sc_hd__inv_16)
         6    0.023    0.113    3.457 ^ clkbuf_leaf_15_clk_core_trunk_e_e_e_out/Y (sky130_fd_sc_hd__clkinv_8)
                       0.001    3.458 ^ u_staging.g_bank[3].write_mask_q[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)

         5    0.219    0.602    3.062 ^ clk_core_trunk_w_e_e/X (sky130_fd_sc_hd__clkbuf_16)
         1    0.018    0.236    3.298 v clkbuf_1_4_0_clk_core_trunk_w_e_e_out/Y (sky130_fd_sc_hd__inv_2)
         1    0.039    0.157    3.455 ^ clkbuf_3_7_0_clk_core_trunk_w_e_e_out/Y (sky130_fd_sc_hd__inv_8)
         2    0.083    0.135    3.590 v clkbuf_4_8_0_clk_core_trunk_w_e_e_out/Y (sky130_fd_sc_hd__inv_8)
         8    0.185    0.210    3.800 ^ clkbuf_5_18__f_clk_core_trunk_w_e_e_out/Y (sky130_fd_sc_hd__clkinv_16)
        16    0.071    0.314    4.115 ^ clkbuf_leaf_142_clk_core_trunk_w_e_e_out/X (sky130_fd_sc_hd__buf_12)
                       0.002    4.117 ^ g_lane[1].u_lane.vertical_fraction_y_q[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)

The port tap itself moved. The stream registers' mean x at placement went
from 1,824 um (slice 3) in R10 to 2,391 um (slice 4) in R11, because the
cell ingress and the slot CAM changed sides of the centre line (CAM
registers at a mean x of 2,515 um and 1,657 um, cell ingress at 1,780 um and
2,465 um). G1, on R11's netlist without the padding, had already placed
the CAM at 1,820 um and the ingress at 2,509 um, with the stream registers on
tap 4 and the same chain ends. The swap therefore came with the netlist of
the register reset fix, which is the other change from R10 to R11, and not
with the padding. What the padding changed is the shape of the trees. In G1
the port tap tree was the slowest by the estimate (4.074 ns), and the
balance delayed the tree of every other tap, both edge trees included. G1
stopped at global route, so its port-register skew is not known.

E6 keeps R11's clock tree. Every clk_core register has the same clock cells
at the same places in both. E6 is extracted with the kit update's rules,
which raise every arrival by about 4% (mean 3.662 to 3.823 ns), and the same
offsets grow from 0.370 to 0.399 ns.

::

    R10, clock tree stage log
    [INFO FLW-0961] clk_core trunk at y 710.23 um: 16 buffers, tap loads 143 142 406 3502 2514 1004 136 142, 258 port registers on tap 3
    [INFO FLW-0967] balance round 1, port tap 3.770 ns, delayed: {clk_core_trunk_w_w_w_out 3.549} {clk_core_trunk_w_w_e_out 3.361} {clk_core_trunk_w_e_w_out 3.638} {clk_core_trunk_e_e_e_out 3.551} {_00515_ 3.571} {_00514_ 3.614} {_00513_ 3.528}

    R11, clock tree stage log
    [INFO FLW-0961] clk_core trunk at y 710.23 um: 16 buffers, tap loads 144 140 1331 2635 3183 279 136 143, 258 port registers on tap 4
    [INFO FLW-0967] balance round 1, port tap 3.701 ns, delayed: {clk_core_trunk_w_w_e_out 3.465} {clk_core_trunk_e_w_e_out 3.490} {clk_core_trunk_e_e_w_out 3.376} {_00513_ 3.557}

Figures
=======

The main figures of the three runs are compared below. Figures marked
sign-off are the sign-off command's (R10 and E6 from their sign-off runs,
R11 from the timing checks run again). The others are from the layout
tool's sessions with the same SPEF. Offsets are from the mean arrival of all
clk_core registers at the same corner.

================================================  ===================  ===================  ===================
Figure                                            R10                  R11                  E6
================================================  ===================  ===================  ===================
Port-register skew, ss / tt / ff (sign-off)       0.139 / 0.083 /      0.370 / 0.201 /      0.399 / 0.216 /
                                                  0.063 ns             0.126 ns             0.135 ns
Mean clk_core arrival, ss (sign-off)              3.717 ns             3.662 ns             3.823 ns
Spread of all clk_core registers, ss (sign-off)   0.505 ns             0.688 ns             0.747 ns
Stream registers' mean x at placement             1,824 um             2,391 um             as R11
Port tap                                          ``w_e_e`` (tap 3)    ``e_w_w`` (tap 4)    as R11
Trees given a balance buffer                      ``w_w_w``,           ``w_w_e``,           as R11
                                                  ``w_w_e`` (two),     ``e_w_e``,
                                                  ``w_e_w``,           ``e_e_w``, one
                                                  ``e_e_e``, three     gated tree
                                                  gated trees
Stream registers' offset, ss                      -0.139 to -0.113 ns  -0.186 to -0.161 ns  -0.197 to -0.173 ns
Chain ends' offset, ss                            -0.138 to +0.038 ns  -0.370 to +0.258 ns  -0.399 to +0.272 ns
================================================  ===================  ===================  ===================

The earliest and latest port registers of each run are given below, with
their scan port and leaf tree.

===  ========  =========================================  ===========  =========  ==============  ==============
Run  End       Register                                   Scan port    Tree       ss (sign-off)   ff (sign-off)
===  ========  =========================================  ===========  =========  ==============  ==============
R10  earliest  g_ring_bank[0].u_ring_bank.captured[2]     scan_in[3]   ``w_w_w``  3.578 (-0.139)  1.324 (-0.063)
R10  latest    u_slot_cam.free_list_q[169]                scan_out[2]  ``e_w_e``  3.755 (+0.038)  1.389 (+0.001)
R11  earliest  u_staging.g_bank[3].write_mask_q[0]        scan_out[1]  ``e_e_e``  3.292 (-0.370)  1.241 (-0.126)
R11  latest    g_lane[1].u_lane.vertical_fraction_y_q[1]  scan_out[2]  ``w_e_e``  3.920 (+0.258)  1.437 (+0.069)
E6   earliest  u_staging.g_bank[3].write_mask_q[0]        scan_out[1]  ``e_e_e``  3.423 (-0.399)  1.286 (-0.135)
E6   latest    g_lane[1].u_lane.vertical_fraction_y_q[1]  scan_out[2]  ``w_e_e``  4.095 (+0.272)  1.493 (+0.072)
===  ========  =========================================  ===========  =========  ==============  ==============

The two registers at the ends of R11's spread are traced through all three
runs below, from the layout tool's sessions. Neither was a port register in
R10. The leaf cell names drop the suffix of their tap net. The leaf net gives
its routed length and its loads. Levels count the clock cells below the tap
(with the balance buffer after the plus), cells count those from the
clk_core port, and the wire is the routed length of the clock nets from the
port to the register. The last column is the offset at ss in ns.

========================  ===  ============  ==========================  ==========  ======  =====  ========  =======
Register                  Run  Place (um)    Leaf cell, place (um)       Leaf net    Levels  Cells  Wire      ss
========================  ===  ============  ==========================  ==========  ======  =====  ========  =======
write_mask_q[0]           R10  4,126, 475    leaf_15 inv_6, 4,121, 472   51 um, 6    4 + 1   10     6,457 um  -0.096
write_mask_q[0]           R11  4,122, 480    leaf_15 clkinv_8,           61 um, 6    5       10     6,767 um  -0.370
                                             4,108, 477
write_mask_q[0]           E6   as R11        as R11                      as R11      5       10     6,767 um  -0.399
vertical_fraction_y_q[1]  R10  2,189, 861    leaf_138 clkinv_8,          157 um, 14  4       9      6,683 um  +0.187
                                             2,177, 869
vertical_fraction_y_q[1]  R11  2,124, 798    leaf_142 buf_12,            166 um, 16  5       10     6,312 um  +0.258
                                             2,112, 807
vertical_fraction_y_q[1]  E6   as R11        as R11                      as R11      5       10     6,312 um  +0.272
========================  ===  ============  ==========================  ==========  ======  =====  ========  =======

The leaf trees that hold port registers, and the late tree, are compared
below at ss, from the layout tool's sessions. The tap output is the arrival
at the tap buffer's output, and the offset in ns is that of the tree's
mean.

===  =========  =========  ==============  =======  ==========  ========
Run  Tree       Registers  Port registers  Balance  Tap output  Offset
===  =========  =========  ==============  =======  ==========  ========
R10  ``w_e_e``  3,500      259             no       2.604 ns    -0.109
R10  ``w_w_w``  143        5               yes      2.424 ns    -0.128
R10  ``e_e_e``  142        5               yes      2.433 ns    -0.098
R10  ``e_w_e``  1,004      1               no       2.761 ns    +0.043
R10  ``e_w_w``  2,513      0               no       2.773 ns    +0.200
R11  ``e_w_w``  3,183      258             no       2.491 ns    -0.148
R11  ``w_w_w``  144        5               no       2.600 ns    -0.238
R11  ``e_e_e``  143        5               no       2.433 ns    -0.357
R11  ``w_e_w``  1,331      1               no       2.730 ns    -0.060
R11  ``w_e_e``  2,632      1               no       2.917 ns    +0.272
E6   ``e_w_w``  3,183      258             no       2.616 ns    -0.161
E6   ``w_w_w``  144        5               no       2.729 ns    -0.251
E6   ``e_e_e``  143        5               no       2.553 ns    -0.384
E6   ``w_e_w``  1,331      1               no       2.880 ns    -0.056
E6   ``w_e_e``  2,632      1               no       3.071 ns    +0.289
===  =========  =========  ==============  =======  ==========  ========

The balance sees each tree's mean late latency with placement parasitics.
Its view on the clock tree stage's database and the routed figure on the
sign-off SPEF, both at ss from the layout tool's sessions, are compared
below. Other trees are given in ns relative to the port tap tree.

===  ==================  =====================  ==================
Run  Tree                Clock tree stage       Routed (sign-off
                                                SPEF)
===  ==================  =====================  ==================
R10  ``w_e_e``, port     3.770 ns               3.789 ns
R10  ``w_w_w``           +0.195 (buffered)      -0.020
R10  ``e_e_e``           +0.182 (buffered)      +0.011
R11  ``e_w_w``, port     3.701 ns               3.691 ns
R11  ``w_w_w``           -0.012                 -0.094
R11  ``e_e_e``           -0.054                 -0.220
R11  ``w_e_e``           +0.241                 +0.440
===  ==================  =====================  ==================

Fix
===

A fix needs a new clock tree, so it applies to the next layout run and not
to the frozen R11 or its ECO. It has two parts, neither of which was run.

First, the clk_core scan-chain ends should join the port registers in the
trunk script (``flow/clock_trunk.tcl``, port registers), with ``scan_in*``
added to the ports whose fanout is taken and ``scan_out*`` to those whose
fanin is taken, keeping only registers that clk_core clocks. All 270 port
registers then share the port tap and one leaf tree, which the tree builder
balances in itself. On R11's placement the mean x with the 12 ends is
2,376 um, so the tap stays ``e_w_w``. The ends lie 1,680 to 2,380 um from
that tap, so the tree gains two long branches toward the die edges. Had the ends
come out where the stream registers are, R11 would have read about 0.19 ns
and E6 about 0.20 ns at ss. That is an estimate from the routed trees, not a
run.

Second, the balance in ``flow/clock_post.tcl`` should aim at the mean late
latency of all clk_core registers, which is what the command measures
against, and treat the port tap's own tree like the others. In R11 that tree
lay 0.148 ns below the mean. Lowering ``balance_step`` alone does not help,
because one clkbuf_8 with its net added 0.38 to 0.49 ns at ss in R11, so a
smaller band would only swap early trees for late ones. A finer step needs
a smaller balance cell, which was not tried.

Not checked
===========

The fix was not run, and its figures above are estimates. G1 was not routed
or signed off, so the share of the rise that the CAM padding caused through
the tree shapes is not known. Global-route parasitics were not tried as the
balance's estimate. The tree walk covered ss and ff. The tt figures are the
sign-off command's alone. The shift mode gives the same clk_core figures as
the functional mode and was not traced apart. E6's database was read with the
technology that it carries, not with the updated technology LEF. The four chain ends on clk_pix and
clk_reg lie within 0.01 ns of their means and were not traced.
