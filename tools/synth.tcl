# =============================================================================
# synth.tcl                Synthesis of navsari_dwp with gatesyn
# =============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR N_LANES SRAM_LIB [FILE_LIST]

lassign $argv out_dir lanes sram_lib file_list
if {$file_list eq ""} { set file_list rtl/files.f }
file mkdir $out_dir

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner comes first and sets the units.  The macro's view is a
# run-time copy that holds the address and mask pins to 0.5 ns in place of
# the kit's 0.04 ns, which no cell meets.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Hold-delay cells and clock delay buffers are kept out of the frozen design,
# since the kit update bans them and the ECO could not replace them.  The
# drive-1 four-input AOI and OAI cells are not mapped either: at three lanes
# mapping chose 5,763 of them, 11% of the placed instances, which the ECO
# would have to resize against its 10% change limit.  Repair may still use
# them.  The rest is what the platform already bars.
set_dont_use {
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__a22oi_1
    sky130_fd_sc_hd__a31oi_1
    sky130_fd_sc_hd__a211oi_1
    sky130_fd_sc_hd__a2bb2oi_1
    sky130_fd_sc_hd__o22ai_1
    sky130_fd_sc_hd__o31ai_1
    sky130_fd_sc_hd__o211ai_1
    sky130_fd_sc_hd__o2bb2ai_1
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Every register of the RTL keeps its own flip-flop with its own polarity, so
# that the sign-off comparison with the RTL can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set list [open $file_list]
set sources [regexp -all -inline {\S+\.s?v} [read $list]]
close $list

read_slang -top navsari_dwp -G N_LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_netlist $out_dir/navsari_dwp.v
report_results
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
