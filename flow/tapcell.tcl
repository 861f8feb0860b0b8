# =============================================================================
# tapcell.tcl              Row cutting and well taps
# =============================================================================

# Taps every 14 um keep each cell within the kit's 15 um of a tap. The halo
# leaves a track of space at the macro edges for pin access.
tapcell \
  -distance      14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -tap_prefix    TAP_ \
  -halo_width_x  2.76 \
  -halo_width_y  2.72
