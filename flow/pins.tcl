# =============================================================================
# pins.tcl                 Port sides from the placed macro rows
# =============================================================================

# Edges
#   north   pixel and register ports, clk_pix, clk_reg and their resets, in
#           the gap between the ring pairs beside the pixel ingress and dwp_regs
#   south   cell and tile streams, clk_core and rst_core_n, in the gap between
#           the staging pairs and centred below the issue logic
#   west    scan_in, scan_en, scan_mode, beside the centre channel
#   east    scan_out, beside the centre channel
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set gap_margin   20.0
set clock_width  10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_h [expr {double([[$block getDieArea] yMax]) / $dbu}]
set centre_x [expr {$die_w / 2.0}]

# Middle gaps and centre channel from the macros
proc row_gap { block dbu master pattern centre_x } {
  set west 0.0
  set east 1e9
  set bottom 1e9
  set top 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if { $x1 < $centre_x } {
      set west [expr {max($west, $x1)}]
    } else {
      set east [expr {min($east, $x0)}]
    }
    set bottom [expr {min($bottom, double([$box yMin]) / $dbu)}]
    set top [expr {max($top, double([$box yMax]) / $dbu)}]
  }
  return [list $west $east $bottom $top]
}
lassign [row_gap $block $dbu $macro_master "*u_ring*" $centre_x] \
  north_west north_east ring_bottom ring_top
lassign [row_gap $block $dbu $macro_master "*u_staging*" $centre_x] \
  south_west south_east staging_bottom staging_top

# Ports by interface
proc ports { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}
set north_ports [ports $block {pix_* reg_* clk_pix rst_pix_n clk_reg rst_reg_n}]
set south_ports [ports $block {cell_* tile_* rst_core_n}]
set west_ports  [ports $block {scan_in* scan_en scan_mode}]
set east_ports  [ports $block {scan_out*}]

set_io_pin_constraint -pin_names $north_ports \
  -region [format "top:%.2f-%.2f" [expr {$north_west + $gap_margin}] [expr {$north_east - $gap_margin}]]
set_io_pin_constraint -pin_names $south_ports \
  -region [format "bottom:%.2f-%.2f" [expr {$south_west + $gap_margin}] [expr {$south_east - $gap_margin}]]
set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.2f-%.2f" $staging_top $ring_bottom]
set_io_pin_constraint -pin_names $east_ports \
  -region [format "right:%.2f-%.2f" $staging_top $ring_bottom]

# Core clock
# clk_core enters at the south centre, the root of the east-west trunk.
set_io_pin_constraint -pin_names clk_core \
  -region [format "bottom:%.2f-%.2f" [expr {$centre_x - $clock_width}] [expr {$centre_x + $clock_width}]]

# Pins of release 1.0.1
# The parent's floorplan holds the block's abstract, so every signal pin
# keeps the place, layer and shape that it has in R11. The constraints above
# are how those places were found; the pin placer keeps fixed pins.
proc pin_shape { name layer x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 970 "pin $name of release 1.0.1 is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}
source [file join [file dirname [info script]] pin_places.tcl]
