.. ===========================================================================
.. runs.rst                 Table of layout runs of navsari_dwp
.. ===========================================================================

====
Runs
====

Each run below was made with ``make place`` (or the named later stage) at a
fixed thread count of eight. Setup figures are at ss_100C_1v60 with 5% OCV
and 3% uncertainty, hold at ff_n40C_1v95, both with ideal clocks before the
clock tree. Banned instances are the cells that the late kit update bans, and
the projected ECO change count is that number over the placed instances
other than taps, fill and decap. A record of each run that decided something
is in the file named in the last column. Runs R1 to R10 continue from
placement to routing, with setup from the stage summary after global route
(R10 after the final report), overflow in tracks over the capacity left by
the layer adjustments, and DRC from the router's checker. Runs R2, R5, R7
and R8 changed nothing that was kept; the router's own figures and log lines
of all ten are in tools/layout_runs.rst. Runs G1 to G6 stop at global
route, from the netlist of the register reset fix, and compare placement
settings; their setup and hold come from the stage summary after global
route. Runs G7 to R13 and E7 are those of release 1.1, with the clock
gating. Their records are Clock Gating and Power Runs and Sign-off of R13
and E7, and trials run in copies of the checkout at three or four threads
are marked there. R14, E8 and M1 are the work of release 1.2, with the
spare cells and revision 2 (Spare Cells and the Revision 2 Metal ECO Runs,
Sign-off of R14, E8 and M1), and the trials before them are in the first
of those records. M2 is the work of release 1.3, with revision 3 (Revision
3 and the Second Metal ECO (M2) Runs). R15 and E9 are those of release 1.4,
a new layout of the RTL with revisions 2 and 3 and the fault fixes, made at
the pinned threads of the make targets (Release 1.4 Fault Fixes and the R15
and E9 Runs). G8 to G14f are the overflow trials of release 1.5, in copies
of the checkout at four threads but G8, and R16 and E10 its layouts (Release
1.5 Frame Tag Fix, Overflow Runs and R16 and E10). R17 and E11 are the layouts
of release 1.6 (Release 1.6 Frame Order Fix and R17 and E11).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - clk_core WNS / TNS (ns)
     - clk_pix / clk_reg WNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed instances
     - Banned (ECO share)
     - Record
   * - P1
     - before ``bd7bdd0``
     - placement
     - +0.74 / 0
     - met
     - met
     - not run
     - not run
     - 548,278 (4 lanes)
     - about 68,000
     - 10.4% of placed
     - lane_count.rst
   * - P2
     - ``bd7bdd0``
     - placement
     - +0.666 / 0
     - +10.450 / +20.199
     - +0.055
     - not run
     - not run
     - 481,870
     - 67,961
     - 5,284 (7.78%)
     - slew_and_banned_cells.rst
   * - P3
     - ``2f898cd``
     - placement
     - +0.230 / 0
     - +10.776 / +19.902
     - +0.080
     - not run
     - not run
     - 475,029
     - 48,547
     - 0 (0%)
     - slew_and_banned_cells.rst
   * - R1
     - before c41ade4
     - GDS
     - +0.888 / 0
     - met
     - +0.150
     - 206 (off-track fallback)
     - 0
     - 595,291
     - not read
     - 52 (0.10%)
     - clock_and_route.rst
   * - R3
     - before c41ade4
     - detailed route
     - +0.719 / 0
     - met
     - +0.153
     - 97
     - 0
     - 593,850
     - not read
     - 34
     - clock_and_route.rst
   * - R4
     - before c41ade4
     - detailed route
     - +1.098 / 0
     - met
     - +0.150
     - 64
     - 0
     - 591,410
     - not read
     - 0
     - clock_and_route.rst
   * - R6
     - before c41ade4
     - GDS
     - +1.133 / 0
     - met
     - +0.150
     - 64
     - 0
     - 591,203
     - not read
     - 14
     - clock_and_route.rst
   * - R9
     - before c41ade4
     - GDS
     - +0.627 / 0
     - met
     - +0.150
     - 59
     - 0
     - 588,244
     - not read
     - 19
     - clock_and_route.rst
   * - R10
     - c41ade4, RTL a3de9bc
     - GDS, whole sign-off
     - +0.999 / 0 (final)
     - +10.7 / +19.0 or more
     - +0.152
     - 74
     - 0
     - 588,222
     - 49,329
     - 63 (0.13%)
     - signoff_r10.rst
   * - G1
     - RTL of ``2fc3818``, flow of ``7794b8c``
     - global route
     - +1.130 / 0
     - +10.864 / +19.147
     - +0.150
     - 64
     - not run
     - 595,645
     - 49,144
     - 0
     - congestion.rst
   * - G2
     - as G1, placer given route capacity
     - global route
     - +1.251 / 0
     - +11.126 / +19.000
     - +0.150
     - 98
     - not run
     - 588,322
     - 48,772
     - 225 (0.46%)
     - congestion.rst
   * - G3
     - as G1, CAM padding (flow of ``7a00f1c``)
     - global route
     - +0.881 / 0
     - +11.138 / +19.311
     - +0.150
     - 37
     - not run
     - 589,060
     - 48,793
     - 95 (0.19%)
     - congestion.rst
   * - G4
     - as G1, CAM padding of two sites
     - global route
     - +1.258 / 0
     - +11.024 / +19.661
     - +0.150
     - 76
     - not run
     - 587,810
     - 49,366
     - 125 (0.25%)
     - congestion.rst
   * - G5
     - as G3, density 0.40
     - global route
     - +0.440 / 0
     - +11.218 / +20.272
     - +0.153
     - 58
     - not run
     - 586,336
     - 49,879
     - 98 (0.20%)
     - congestion.rst
   * - G6
     - as G5, 1.0 ns transition limit
     - global route
     - +0.658 / 0
     - met
     - +0.152
     - 26
     - not run
     - 606,069
     - 53,700
     - not read
     - slew_limit.rst
   * - R11
     - RTL ``2fc3818``, flow ``3c51680``
     - GDS, whole sign-off
     - +0.965 / 0 (sign-off)
     - +11.2 / +19.6
     - +0.134
     - 37
     - 0
     - 589,231
     - 48,855
     - 95 (0.19%)
     - signoff_r11.rst
   * - E6
     - R11 with ``1402f01``
     - ECO to GDS
     - +0.443 / 0 (ECO's own)
     - met
     - +0.153
     - incremental
     - 0
     - 589,986
     - 48,904
     - 0 (0.29% changed)
     - eco.rst
   * - G7
     - gated RTL, ``a615bce`` before its CAM grouping
     - global route
     - +1.189 / 0
     - met
     - +0.150
     - not read
     - not run
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - G9 to G11
     - ``a615bce`` and its working changes
     - global route
     - +1.174 to +1.234 / 0
     - met
     - +0.150
     - not read
     - not run
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - G12
     - ``a615bce``
     - global route
     - +1.100 / 0
     - met
     - +0.150
     - 97
     - not run
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - T1
     - G12
     - GDS, sign-off power, slack, clocks, electrical
     - +1.088 / 0 (sign-off)
     - met
     - +0.121
     - 97
     - 0
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - C1 to C5, G13
     - G12 with CAM padding and gating variants
     - global route
     - +0.956 to +1.183 / 0
     - met
     - +0.150
     - 11 to 126
     - not run
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - R12a, R12b
     - C5, then with R11's pins (``f11968c``)
     - GDS
     - +1.139, +0.627 (global route)
     - met
     - +0.150
     - 11, 115
     - 0
     - 581,742 (R12b)
     - 48,280 (R12b)
     - 0 (0%)
     - clock_gating.rst
   * - P2, P3, R12c, R12
     - ``521fe55`` to ``26aec19``
     - global route; R12c and R12 to GDS
     - +0.742 to +1.201 / 0
     - met
     - +0.150
     - 84 to 124
     - 0 (R12)
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - D1 to D3
     - R12 with the CAM tags free, padding, port tree feed
     - global route
     - +1.013 to +1.423 / 0
     - met
     - +0.150
     - 26 to 46
     - not run
     - not read
     - not read
     - not read
     - clock_gating.rst
   * - R13
     - ``cb28d41``
     - GDS, whole sign-off
     - +1.447 / 0 (sign-off)
     - met
     - +0.068
     - 33
     - 0
     - 575,329
     - 48,279
     - 94 (0.19%)
     - signoff_r13.rst
   * - E7
     - R13 with the kit update
     - ECO to GDS, whole sign-off
     - +1.300 / 0 (sign-off)
     - met
     - +0.143
     - incremental, not reported
     - 0
     - 576,488
     - 48,438
     - 0 (0.52% changed)
     - signoff_r13.rst
   * - R14
     - ``b96d20b``
     - GDS, whole sign-off
     - +0.952 / 0 (sign-off)
     - met
     - +0.069
     - 35 (22 routed afresh)
     - 0
     - 591,093
     - 50,496
     - 43 (0.09%)
     - spare_cells.rst, signoff_r14.rst
   * - E8
     - R14 with the kit update
     - ECO to GDS, whole sign-off
     - +0.579 / 0 (sign-off)
     - met
     - +0.128
     - 30 routed afresh
     - 0
     - 592,268
     - 50,742
     - 0 (0.57% changed)
     - signoff_r14.rst
   * - M1
     - E8 with revision 2, ``9d12edd``
     - metal ECO to GDS, whole sign-off
     - +0.579 / 0 (sign-off)
     - met
     - +0.128
     - 31 routed afresh
     - 0
     - 592,268
     - 50,742
     - 0 (no cell changed)
     - spare_cells.rst, signoff_r14.rst
   * - M2
     - M1 with revision 3, ``5a365b2``
     - metal ECO to GDS, whole sign-off
     - +0.298 / 0 (ECO timer)
     - met
     - +0.140 (ECO timer)
     - 20 routed afresh
     - 0
     - 592,268
     - 50,742
     - 0 (no cell changed)
     - revision3.rst
   * - R15
     - ``be55316``
     - GDS, sign-off slack
     - +1.713 / 0 (sign-off)
     - met
     - +0.099
     - 98 routed afresh
     - 0
     - 584,517
     - 50,328
     - 132 (0.26%)
     - faults14.rst
   * - E9
     - R15 with the kit update
     - ECO to GDS, sign-off slack
     - +1.353 / 0 (sign-off)
     - met
     - +0.137
     - 101 routed afresh
     - 0
     - 585,719
     - 50,453
     - 0 (0.51% changed)
     - faults14.rst
   * - G8
     - ``cc84350``, release 1.4 flow
     - GDS
     - +1.169 / 0 (global route)
     - met
     - met
     - 136 routed afresh
     - not counted
     - not recorded
     - not recorded
     - not recorded
     - release15.rst
   * - G9
     - G8, CAM cone padding 2
     - GDS, 4 threads
     - +0.976 / 0 (global route)
     - met
     - met
     - 88 routed afresh
     - not counted
     - 588,143
     - 50,684
     - 119 (0.23%)
     - release15.rst
   * - G9b
     - G9, placement seed 2
     - GDS, 4 threads
     - +1.325 / 0 (global route)
     - met
     - met
     - 107 routed afresh
     - not counted
     - 590,017
     - 50,519
     - 180 (0.36%)
     - release15.rst
   * - G10
     - G8, timing-driven placement off
     - GDS, 4 threads
     - +0.649 / 0 (global route)
     - met
     - met
     - 178 routed afresh
     - not counted
     - 595,997
     - 50,627
     - 20 (0.04%)
     - release15.rst
   * - G11
     - G8, padding over three levels
     - GDS, 4 threads
     - +0.801 / 0 (global route)
     - met
     - met
     - 156 routed afresh
     - not counted
     - 579,353
     - 49,812
     - 154 (0.31%)
     - release15.rst
   * - G12
     - G8, CAM entries in an array
     - GDS, 4 threads
     - +1.102 / 0 (global route)
     - met
     - met
     - 597 routed afresh
     - not counted
     - 606,505
     - 52,556
     - 168 (0.32%)
     - release15.rst
   * - G13
     - G8, placer aim 0.9, inflation 4
     - GDS, 4 threads
     - +1.112 / 0 (global route)
     - met
     - met
     - 84 routed afresh
     - not counted
     - 589,153
     - 49,763
     - 76 (0.15%)
     - release15.rst
   * - G14
     - G9 and G13, seeds 1, 2, 3
     - GDS, 4 threads
     - -0.334, -0.178, +1.001 (global route)
     - met
     - met
     - 8, 434, 4 routed afresh
     - not counted
     - 626,839, 645,234, 583,567
     - 57,540, 60,938, 50,426
     - 88, 117, 146
     - release15.rst
   * - G14f
     - G14 with the clock balance fix
     - GDS, 4 threads
     - +0.949, +0.938, +1.001 (global route)
     - met
     - met
     - 10, 11, 4 routed afresh
     - not counted
     - 596,154, 598,378, 583,567
     - 51,761, 51,154, 50,426
     - 67, 100, 146
     - release15.rst
   * - R16
     - ``3625372``
     - GDS, whole sign-off
     - +1.013 / 0 (sign-off)
     - met
     - +0.079
     - 6 routed afresh
     - 0
     - 589,027
     - 49,819
     - 0 (0%)
     - release15.rst
   * - E10
     - R16 with the kit update
     - ECO to GDS, whole sign-off
     - +0.920 / 0 (sign-off)
     - met
     - +0.120
     - 5 routed afresh
     - 0
     - 591,361
     - 50,413
     - 0 (1.19% changed)
     - release15.rst
   * - R17
     - ``e77aa87``
     - GDS, whole sign-off
     - +1.031 / 0 (sign-off)
     - met
     - +0.108
     - 21 routed afresh
     - 0
     - 591,894
     - 50,670
     - 0 (0%)
     - release16.rst
   * - E11
     - R17 with the kit update
     - ECO to GDS, whole sign-off
     - +0.806 / 0 (sign-off)
     - met
     - +0.119
     - 25 routed afresh
     - 0
     - 593,410
     - 51,062
     - 0 (0.77% changed)
     - release16.rst

RTL freeze
==========

RTL freeze applies to the RTL of commit ``a3de9bc``, which R10 was built
from. The outline that 46% starting utilization fixes at that RTL is held in
``flow/config.mk`` from commit ``22315bc``: die 4,254.08 x 1,419.84 um
(die_area_um2 6,040,113), core 4,243.04 x 1,408.96 um, derived in the
specification's floorplan section. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit.
