# =============================================================================
# layout_image.tcl         Picture of a placed or routed DEF
# =============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Macros, pins and the cell density; single cells are too small to show
# at this scale, so a density map stands in for them.
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(LAYOUT_IMAGE)
