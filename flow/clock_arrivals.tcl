# =============================================================================
# clock_arrivals.tcl       Clock arrivals of one clock's registers, routed
# =============================================================================
# Reads a checkout's routed frozen layout with its hand-off parasitics at
# ss_100C_1v60 and the func constraints (driving cell on the clock port
# included), and prints the least and greatest arrival at the clock pins of
# the clock's edge-triggered registers, and the expanded clock paths to the
# two. Used to compare the clk_pix tree of two releases (Sign-off of R14, E8
# and M1, clk_pix Insertion Delay).
#
#   ARRIVALS_ROOT   checkout whose build/ holds the layout and hand-off views
#   ARRIVALS_CLOCK  clock name
# -----------------------------------------------------------------------------

set root $::env(ARRIVALS_ROOT)
set clock $::env(ARRIVALS_CLOCK)
set views $root/build/pnr/views
set sram sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views/${sram}_TT_1p8V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/$sram.lef
read_def $root/build/pnr/results/sky130hd/navsari_dwp/base/6_final.def
read_spef $root/build/handoff/frozen/navsari_dwp_ss_100C_1v60.spef
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

set sinks [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
  -filter "direction==input && is_clock==1"]
set least 1e9
set greatest -1e9
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no arrival at [get_full_name $pin]"
  }
  if {$arrival < $least} {set least $arrival; set first [get_full_name $pin]}
  if {$arrival > $greatest} {set greatest $arrival; set last [get_full_name $pin]}
}
puts [format "%s sinks %d arrival %.3f to %.3f ns" $clock [llength $sinks] $least $greatest]
foreach pin [list $last $first] {
  regsub {/CLK$} $pin {/D} data
  report_checks -to [get_pins $data] -format full_clock_expanded -path_delay max \
    -fields {fanout cap slew} -digits 3
}
