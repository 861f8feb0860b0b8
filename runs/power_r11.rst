.. ===========================================================================
.. power_r11.rst            Power breakdown of release 1.0.1 (R11)
.. ===========================================================================

==========================
Power Breakdown of R11
==========================

Release 1.0.1 draws 150.7 mW on the workload at ss_100C_1v60 (R11, frozen
layout). The figure is the sign-off command's power check, which runs the
workload on the routed netlist, annotates every pin with the activity of
that run and adds the specification's 8 mW for each SRAM macro to what the
macro's Liberty states. This record splits that figure into groups, units
and register groups, as the starting point of the power recovery of release
1.1. Every figure below rests in part on the SRAM's typical-only model and
is an estimate.

Run P0
======

The layout was rebuilt from the release 1.0.1 sources (``make pnr-final``,
eight threads), and its DEF equals R11's. The power check was then run on it
alone::

    signoff run signoff/navsari_dwp.toml --only power --out P0
    PASS  power        5 of 5 items passed, 405 s
        pass annotated: 100 % (at least 95), of 207624 pins
        pass total: 150.7 mW on the run test=workload, mode func, corner ss_100C_1v60
    figures: power_mw=150.74 internal_power_mw=67.837 switching_power_mw=18.418
      leakage_power_mw=0.48474 clock_power_mw=19.025 sequential_power_mw=27.396
      combinational_power_mw=4.3631 macro_power_mw=99.956 workload_ns=4.2945e+05

The tables below were written by ``scripts/power_breakdown.py`` from the
run's per-instance table (power/instances.tsv), its activity file
(activity/activity.tcl) and the routed netlist, and are copied here
unchanged. The clock network is every buffer, inverter and clock gate on
the nets from the three clock ports to the register and macro clock pins.
The script's clock network (19.01 mW) and registers (27.22 mW) differ from
the command's clock and sequential groups (19.03 and 27.40 mW) by under
1%, because the command counts the three clock gates and a few buffers
differently. Hold is the share of clock cycles in which a register's output
keeps its value, from the toggle count of its output over the cycles of its
clock port in the workload, averaged over the group's bits. The select share of
a macro port is the share of time with its chip select asserted.

Power by group (mW; leakage listed once, apart from the other groups)

=============================  =========  =========
Group                          Instances  Power
=============================  =========  =========
Clock network                        849     19.012
Registers                          9,108     27.219
Combinational                     38,824      4.210
Fill, taps, decap and diodes     448,454      0.000
Macros                                 8     35.814
Macros, fixed per macro                      64.000
Leakage, all cells                            0.485
Total                            497,243    150.740
=============================  =========  =========

Power by unit (mW, leakage included)

===============================  ========  =========  =============  ======  ======
Unit                             Clock     Registers  Combinational  Macros  Total
===============================  ========  =========  =============  ======  ======
flat logic and clock tree          18.992      0.000          4.363   0.000  23.356
g_ring_bank                         0.000      1.176          0.000  17.987  19.163
u_staging                           0.000      0.599          0.000  17.969  18.568
u_slot_cam                          0.000      8.649          0.000   0.000   8.649
u_cell_ingress                      0.000      7.736          0.000   0.000   7.736
u_drain                             0.000      2.124          0.000   0.000   2.124
g_lane                              0.000      1.862          0.000   0.000   1.862
u_regs                              0.000      1.687          0.000   0.000   1.687
u_issue                             0.033      1.586          0.000   0.000   1.618
u_pix_fifo                          0.000      1.043          0.000   0.000   1.043
u_ring                              0.000      0.780          0.000   0.000   0.780
u_pix_ingress                       0.000      0.143          0.000   0.000   0.143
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
u_cell_ingress.queue_q                                    888    2.798   0.975
u_cell_ingress.beat_q                                     808    2.505   0.991
u_slot_cam.stamp_q                                        768    2.363   1.000
u_slot_cam.tag_q                                          704    2.165   1.000
u_slot_cam.order_slot_q                                   384    1.181   1.000
u_drain.fifo_q                                            368    1.141   0.991
u_issue.g_window[].entry_q                                333    1.132   0.939
u_slot_cam.free_list_q                                    384    1.083   1.000
u_cell_ingress.stage_b_q                                  316    1.018   0.971
u_pix_fifo.memory                                         544    0.814   0.996
u_slot_cam.closer_onehot_q                                252    0.777   0.999
u_cell_ingress.stage_a_q                                  208    0.669   0.970
u_cell_ingress.tcells_q                                   200    0.649   0.969
g_ring_bank[].u_ring_bank.captured                        128    0.503   0.873
u_staging.g_bank[].write_data_q                           128    0.415   0.948
u_drain.captured_q                                        128    0.411   0.977
g_ring_bank[].u_ring_bank.write_data_q                    128    0.409   0.968
g_lane[].u_lane.crossbar_control_q                         75    0.266   0.904
u_issue.lane_control                                       75    0.258   0.904
g_lane[].u_lane.read_control_q                             75    0.253   0.904
==================================================  =========  =======  ======

Findings
========

F1. The macros draw 99.96 mW, not the 64 mW of the specification's fixed
8 mW each. The SRAM's Liberty gives each clock pin 13.81 pJ for each rising
and each falling edge, whatever its chip select, so each of the 16 clock
pins draws 2.24 mW at 81 MHz, 35.8 mW in all. The logic and its clock
therefore take 50.8 mW and not about 87 mW. A 10% cut of the total
(15.1 mW) is 30% of the logic's share.

F2. The macro ports are selected rarely: ring port 0 (row writes) in 1.4 to
1.8% of the time, ring port 1 (issue reads) in 32%, staging port 0 (tile
writes) in 11% and staging port 1 (drain reads) in 5%. A clock gate on each
port clock, enabled by the port's select, stops the clock in the other
cycles, where the macro does nothing. By the Liberty figures that is
2.24 mW x 14.02 = 31.4 mW. This rests on the typical-only model, whose
clock pin energy does not depend on the select. A macro that gates its own
internal clock with the select would save less in silicon, so this part is
an estimate of the model's figure and not a measured saving.

F3. The registers draw 27.2 mW and the clock network 19.0 mW, together 91%
of the logic's share. A register's power is almost all in its clock pin
(3.0 uW at each flop clocked every cycle), so data activity hardly counts.
Combinational logic draws 4.2 mW, and leakage 0.5 mW.

F4. The storage groups hold their data in 97 to 100% of the cycles: the
slot CAM tags and stamps (1,472 registers, 4.53 mW), the cell ingress beat
and cell queues (1,696, 5.30 mW), the slot CAM free list, drain order and
partial flags (832, 2.46 mW), the drain FIFO (368, 1.14 mW), the
ingress split stages (524, 1.69 mW), the pixel FIFO storage (544, 0.81 mW at
clk_pix), and the counter snapshot registers (224, 0.66 mW). Clock gates on
their write enables stop about 95% of their clock edges, and with them the
leaf nets that reach them.

F5. The clock network's power is in its last levels: 263 clkinv_16 and
155 buf_12 draw 10.8 of the 19.0 mW. A gated register group takes its
leaf net off the free-running tree, so these cells shrink with the gating.

F6. The port registers of the cell and tile streams (tcells_q, the tile
outputs) hold in 90 to 97% of the cycles but are kept on the free-running
port tap, because the port budgets count from their clock arrival.
