# =============================================================================
# boundary.tcl             Drivers, loads, derates and clock references
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load         0.020                                   [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macro has a typical view only, so its delays get twice the margin.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# -----------------------------------------------------------------------------
# Slew limit
# -----------------------------------------------------------------------------

# The design keeps the cells' own 1.5 ns limit. A 1.0 ns limit, derived in
# the plan, cost 3,874 cells (7.8%) and 3.4% of cell area by the clock tree
# with no setup gain, while the routed design's worst functional transition
# at ss_100C_1v60 was 1.07 ns. The macro's address and mask pins carry a
# 0.04 ns limit at the end of its tables, which no standard cell meets, and
# are listed with the sign-off configuration. The timer takes no limit on a
# macro pin from the constraints, so the run-time copy of the macro view
# (flow/macro_views.py) holds those pins to 0.5 ns in place of 0.04 ns.
set_max_transition 1.5 [current_design]

# -----------------------------------------------------------------------------
# Clock references for port budgets
# -----------------------------------------------------------------------------

# Each budget counts from the mean clock arrival at the port registers once
# the tree is built, and from the clock's edge before that.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set pix_outside  [at_mean_arrival clk_pix]
set reg_outside  [at_mean_arrival clk_reg]
