# =============================================================================
# clock.mk                 Clock tree settings of navsari_dwp
# =============================================================================

export PRE_CTS_TCL  = $(FLOW_SETTINGS)clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)clock_post.tcl

# Timing is repaired in the hook, once the constraints have been read again
# with the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins, and the names that hold repair gives its buffers
export HOLD_SLACK_MARGIN = 0.15
export HOLD_CELL_NAMES   = ^hold
