# =============================================================================
# shift.sdc                Scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 40.000 [get_ports clk_core]
create_clock -name clk_pix  -period 40.000 [get_ports clk_pix]
create_clock -name clk_reg  -period 40.000 [get_ports clk_reg]

set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Shift: every scan flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronizers are bypassed, so the reset ports drive the
# domain resets directly.
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] boundary.tcl]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------

# The specification gives no port budget in this mode.  Every data port takes
# 40% of the shift period on the clock of its interface, as the scan ports do.
set core_inputs  [get_ports {cell_tdata[*] cell_tvalid cell_tlast cell_tuser tile_tready}]
set core_outputs [get_ports {cell_tready tile_tdata[*] tile_tvalid tile_tlast tile_tuser[*]}]
set pix_inputs   [get_ports {pix_data[*] pix_line_valid pix_frame_valid}]
set reg_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min  0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min  0.0 $core_outputs

set_input_delay  {*}$pix_outside  -max 16.0 $pix_inputs
set_input_delay  {*}$pix_outside  -min  0.0 $pix_inputs

set_input_delay  {*}$reg_outside  -max 16.0 $reg_inputs
set_input_delay  {*}$reg_outside  -min  0.0 $reg_inputs
set_output_delay {*}$reg_outside  -max 16.0 $reg_outputs
set_output_delay {*}$reg_outside  -min  0.0 $reg_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 5 shift on clk_core, chain 6 on clk_pix and chain 7 on clk_reg,
# each with 40% of the shift period outside.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 16.0 $core_scan_in
set_input_delay  {*}$core_outside -min  0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min  0.0 $core_scan_out

set_input_delay  {*}$pix_outside  -max 16.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$pix_outside  -min  0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$pix_outside  -max 16.0 [get_ports {scan_out[6]}]
set_output_delay {*}$pix_outside  -min  0.0 [get_ports {scan_out[6]}]

set_input_delay  {*}$reg_outside  -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$reg_outside  -min  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside  -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside  -min  0.0 [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_core_n is asynchronous and, with the synchronizers bypassed, reaches the
# clear pin of every core flop.  It is bounded by one shift period.
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_core_n]
# rst_pix_n likewise, for every pixel flop.
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_pix_n]
# rst_reg_n likewise, for every register-port flop.
set_max_delay -ignore_clock_latency 40.000 -from [get_ports rst_reg_n]
# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n rst_reg_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The chains never cross domains, but the functional crossings stay in the
# netlist.  The clocks remain asynchronous, so each crossing is bounded by one
# shift period and has no hold relation.

# Pixel to core: FIFO write pointer and FIFO words, pixel reset.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_pix]  -to [get_clocks clk_core]
# Pixel to core: asynchronous, no hold relation.
set_false_path -hold                       -from [get_clocks clk_pix]  -to [get_clocks clk_core]

# Core to pixel: FIFO read pointer, core reset.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_core] -to [get_clocks clk_pix]
# Core to pixel: asynchronous, no hold relation.
set_false_path -hold                       -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Register to core: configuration handshake and its held copy.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_reg]  -to [get_clocks clk_core]
# Register to core: asynchronous, no hold relation.
set_false_path -hold                       -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# Core to register: counter snapshot, its handshake and the core reset status.
set_max_delay -ignore_clock_latency 40.000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Core to register: asynchronous, no hold relation.
set_false_path -hold                       -from [get_clocks clk_core] -to [get_clocks clk_reg]
