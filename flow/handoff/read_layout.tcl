# =============================================================================
# read_layout.tcl          Routed layout with its corners' libraries
# =============================================================================

# Corners
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
}

# Layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Parasitics, one file a corner
if {[info exists ::env(HANDOFF_SPEFS)]} {
  foreach corner $corners spef $::env(HANDOFF_SPEFS) {
    read_spef -corner $corner $spef
  }
}
