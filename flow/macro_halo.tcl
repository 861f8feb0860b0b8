# =============================================================================
# macro_halo.tcl           Removal of the macro placer's halo blockages
# =============================================================================

# The macro placer soft-blocks a halo round every fixed macro and widens it
# into the north and south channels at the die corners. The rows are already
# cut round the macros, and the channels are blocked where the floorplan
# wants it, so its blockages go.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] ne "NULL" } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 914 "$removed macro halo blockages removed"
