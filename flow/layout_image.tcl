# =============================================================================
# layout_image.tcl         Picture of a placed or routed DEF
# =============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1600}]
set view  [expr {[info exists ::env(LAYOUT_VIEW)] ? $::env(LAYOUT_VIEW) : "placement"}]

# Placement: macros, pins and the cell density; single cells are too small
# to show at this scale, so a density map stands in for them.
# Routing: signal and clock wires over the macros, without the supply grid
# and the cells, which would cover them.
if { $view eq "placement" } {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(LAYOUT_IMAGE)
} elseif { $view eq "routing" } {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(LAYOUT_IMAGE)
} else {
  error "LAYOUT_VIEW must be placement or routing, not $view"
}
