# =============================================================================
# final_summary.tcl        Summary of the routed and extracted design
# =============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 6_final
