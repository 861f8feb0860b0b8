# =============================================================================
# finish.mk                Fill, final report and stream-out settings
# =============================================================================

export USE_FILL = 1
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)final_summary.tcl
