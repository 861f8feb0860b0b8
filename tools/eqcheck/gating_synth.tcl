# =============================================================================
# gating_synth.tcl         One module of the RTL as the checked netlist
# =============================================================================
#
# gatesyn tools/eqcheck/gating_synth.tcl OUT_DIR TOP SRAM_LIB SOURCES...

set out_dir  [lindex $argv 0]
set top      [lindex $argv 1]
set sram_lib [lindex $argv 2]
set sources  [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib

# every register kept, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -no_guesses {*}$sources
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
