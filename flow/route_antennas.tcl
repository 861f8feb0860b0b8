# =============================================================================
# route_antennas.tcl       Antenna repair and report after global routing
# =============================================================================

# Leaf tree balance, on the global route's parasitics
# From the placement's estimate to the global route, trees of thousands of
# registers came 0.3 ns later against the small ones, so the balance of
# the clock tree stage is made again here, on the routed wires.
source [file join [file dirname [info script]] clock_balance.tcl]
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set buffers [balance_trees [tree_roots] 1 global]
  detailed_placement
  global_route -end_incremental
  if { [llength $buffers] == 0 } {
    break
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
}

# Timing repair after the balance
# Registers on a tree that the balance delayed can miss hold from a tree
# that it left. The port budgets count from the mean arrival at the port
# registers, which the balance moved, so the constraints are read again, as
# sign-off reads them, before the repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
write_guides $::env(RESULTS_DIR)/route.guide

# The margin leaves room for the wires that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 5_1_grt
