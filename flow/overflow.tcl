# =============================================================================
# overflow.tcl             Global-route overflow of a routed database
# =============================================================================
#
# Reads a routed database, removes its signal wires and metal fill in this
# session only, and routes it globally again from the start, with the
# routing layers and capacity adjustments of the flow's global route
# (route_setup.tcl) and the global router's default iterations. Nothing is
# written back. The final congestion report in the log gives the overflow in
# tracks on its Total row; the make rule reads it from there. The edges over
# capacity, with the nets on each, go to OVERFLOW_REPORT.
#
# The flow's own figure comes from its last incremental route during timing
# repair. This measure routes every net of the final netlist at once, so
# that a frozen layout and its ECO, whose route was incremental and reports
# no overflow, are judged the same way.

set_thread_count $::env(OVERFLOW_THREADS)
read_db $::env(OVERFLOW_DB)
set block [ord::get_db_block]

foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "signal wires removed: $removed"

set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose -allow_congestion \
  -congestion_report_file $::env(OVERFLOW_REPORT)
puts "overflow measure done"
