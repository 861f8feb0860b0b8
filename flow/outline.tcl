# =============================================================================
# outline.tcl              Die and core outline from the cell area
# =============================================================================

# Outline targets
#   utilization  (cells + macros) / core = 0.46
#   aspect       die width / die height  = 3 (east-west)
#   macros       8 x 683.1 x 416.54 um   = 2,276,288 um2
#   estimate     36,000 cells, about 437,700 um2, gives a core of 5.90 mm2,
#                4,200 x 1,400 um, so the die is about 4,212 x 1,404 um
# PLAN_CELL_AREA stands in for the netlist's own area (um2) where the netlist
# is not yet the full design.
set target_utilization 0.46
set aspect_ratio       3.0
set margin_x           5.52
set margin_y           5.44
set site_width         0.46
set row_height         2.72

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if { [info exists ::env(PLAN_CELL_AREA)] && $::env(PLAN_CELL_AREA) ne "" } {
  utl::warn FLW 901 [format "outline from PLAN_CELL_AREA %.0f um2, not the netlist's %.0f um2" \
    $::env(PLAN_CELL_AREA) $cell_area]
  set cell_area $::env(PLAN_CELL_AREA)
}

# Core height from the die ratio
# (core_w + 2 mx) = 3 (core_h + 2 my) and core_w core_h = core area, solved for core_h.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set k [expr {2.0 * $aspect_ratio * $margin_y - 2.0 * $margin_x}]
set core_h [expr {(-$k + sqrt($k * $k + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set core_h [expr {round($core_h / $row_height) * $row_height}]
set core_w [expr {round($core_area / $core_h / $site_width) * $site_width}]
set die_w  [expr {$core_w + 2.0 * $margin_x}]
set die_h  [expr {$core_h + 2.0 * $margin_y}]

# Once the outline is frozen, DIE_AREA and CORE_AREA in the settings stand.
if { [info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne "" } {
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core_w [expr {$core_x1 - $core_x0}]
  set core_h [expr {$core_y1 - $core_y0}]
  set die_w  [lindex $::env(DIE_AREA) 2]
  set die_h  [lindex $::env(DIE_AREA) 3]
} else {
  set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
}

utl::info FLW 902 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]
utl::info FLW 903 [format "starting utilization %.2f %%, die ratio %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}] [expr {$die_w / $die_h}]]
