# =============================================================================
# padding.tcl              Placement padding ahead of legalization
# =============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2
# spacing rule, so it gets one site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] cam_padding.tcl]
