# =============================================================================
# sdc.tcl                  Constraints of one mode with resolved budgets
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# The project's constraints source the sign-off helper for the port budgets.
# Read after the tree, each budget counts from the clock pin of a register
# near the mean arrival at every corner, and the written file holds that pin
# and plain numbers only.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC)

# Driving cell of any corner
# The writer names the library of the first corner read with each driving
# cell, so that a session at another corner would not find it, or would
# drive the ports with slow cells.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $::env(HANDOFF_SDC) w]
puts -nonewline $file $text
close $file

# Slack of each corner, for comparison with the file read back
foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only -digits 4
}
