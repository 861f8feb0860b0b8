# =============================================================================
# route_antennas.tcl       Antenna repair and report after global routing
# =============================================================================

# The margin leaves room for the wires that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 5_1_grt
