# =============================================================================
# sdc_readback.tcl         Written constraints read into a fresh session
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

puts "-- reading constraints"
read_sdc $::env(HANDOFF_SDC)
puts "-- constraints read"

foreach corner $corners {
  puts "corner $corner"
  report_checks -corner $corner -path_delay min_max -format slack_only -digits 4
}
