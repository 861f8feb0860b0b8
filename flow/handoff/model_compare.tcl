# =============================================================================
# model_compare.tcl        One model arc against flat timing of the layout
# =============================================================================
#
# Times one arc, from a rising edge with a 0 ns transition at a clock pin to
# an output port with a fixed load, in two ways at one corner: flat, on the
# routed layout with that corner's parasitics and the model constraints (the
# written constraints without the driving cell), with the constraints' derate
# and with it taken out; and through the timing model alone, instanced in a
# wrapper of its own, read with the block's LEF abstract. Each way runs in a
# session of its own (COMPARE_PART flat or model). Prints the late rising and
# early falling arrival as table rows.

set clock   $::env(COMPARE_CLOCK)
set output  $::env(COMPARE_OUTPUT)
set load    $::env(COMPARE_LOAD)

# Arrival at the output, from a clock edge at 0 ns at the clock port, or an
# error if there is no path. The model's clock is propagated, as a built tree
# is, since the timer would otherwise set the clock pin back by the model's
# clock tree path, whose delay the arc already holds.
proc arrival {delay edge} {
  set ends [find_timing_paths -to [get_ports $::output] -path_delay $delay \
    -${edge}_to [get_ports $::output] -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $delay path to $::output"
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc row {label} {
  puts [format "compare %-22s late rise %.3f  early fall %.3f" $label \
    [arrival max rise] [arrival min fall]]
}

if {$::env(COMPARE_PART) eq "flat"} {
# Flat timing of the layout
source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $::env(HANDOFF_MODEL_SDC)
# With COMPARE_DRIVER set, the constraints keep their driving cell on the
# clock port, and the edge's transition is the driver's.
if {![info exists ::env(COMPARE_DRIVER)]} {
  set_input_transition 0 [get_ports $clock]
}
set_load -pin_load $load [get_ports $output]
row "flat"
set_timing_derate -early 1.0
set_timing_derate -late 1.0
row "flat, derate out"
} else {

# The model alone, in a wrapper with the output's bus as its own port
set bus [regsub {\[.*} $output {}]
set file [open $::env(COMPARE_LIBERTY)]
set text [read $file]
close $file
set at [string first "type (\"$bus\")" $text]
if {$at < 0 || ![regexp -start $at {bit_width : ([0-9]+)} $text -> width]} {
  error "no bus type $bus in $::env(COMPARE_LIBERTY)"
}
set wrapper [file join $::env(COMPARE_WORK) model_wrapper.v]
set file [open $wrapper w]
puts $file "module model_wrapper ($clock, $bus);"
puts $file "  input $clock;"
puts $file "  output \[[expr {$width - 1}]:0\] $bus;"
puts $file "  navsari_dwp u_block (.$clock\($clock\), .$bus\($bus\));"
puts $file "endmodule"
close $file
foreach lef $::env(COMPARE_LEFS) {
  read_lef $lef
}
read_liberty $::env(COMPARE_LIBERTY)
read_verilog $wrapper
link_design model_wrapper
create_clock -name $clock -period 10 [get_ports $clock]
set_propagated_clock [get_clocks $clock]
set_input_transition 0 [get_ports $clock]
set_load -pin_load $load [get_ports $output]
set_output_delay 0 -clock $clock [get_ports $output]
row "model"
}
