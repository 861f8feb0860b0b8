# =============================================================================
# macro_place.tcl          SRAM rows, orientations and channel blockages
# =============================================================================

# Floorplan, west to east and north to south
#   north row   ring macros u_ring, banks 0 1 at the west end, 2 3 at the east
#   south row   staging macros u_staging, in the same order
#   columns     30 um die edge, macro, 60 um inside the pair, macro, middle gap
#   rows        north channel >= 40 um, ring row, centre channel,
#               staging row, south channel >= 40 um
# Each macro edge of port 0 carries about 40 nets (din0, wmask0, addr0[1:0],
# addr1[8:7]), and those of the outer macro pass the inner one, so a channel
# of 40 um holds 80 routes on met1 and met3 and a few rows of registers.
#
# Orientation, from the pin positions of the macro's LEF (R0)
#   top edge     dout1, addr1[1:0], clk1
#   right edge   addr1[6:2], csb1
#   bottom edge  din0, dout0, wmask0, addr0[1:0], addr1[8:7]
#   left edge    addr0[8:2], csb0, web0, clk0
# Both rows are flipped top to bottom, so the ring's dout1 and the staging
# macros' din0 face the centre channel. The west pairs take MX and the east
# pairs R180, which turns the right edge (the read port's address and select)
# towards the middle of the die, where the issue logic and the drain that
# drive port 1 are placed.
set macro_master  sky130_sram_2kbyte_1rw1r_32x512_8
set edge_channel  30.0
set pair_channel  60.0
set outer_channel 40.0
set grid_pitch    6.9
set grid_offset   0.8
set site_width    0.46

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w  [expr {double([$die xMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_t [expr {double([$core yMax]) / $dbu}]

# Find the macros
set rows [dict create ring {} staging {}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $macro_master } {
    continue
  }
  set name [$inst getName]
  if { [string match "*u_ring*" $name] } {
    dict lappend rows ring $inst
  } elseif { [string match "*u_staging*" $name] } {
    dict lappend rows staging $inst
  } else {
    utl::error FLW 910 "macro $name is neither in u_ring nor in u_staging"
  }
}
foreach row {ring staging} {
  if { [llength [dict get $rows $row]] != 4 } {
    utl::error FLW 911 "expected 4 $row macros, found [llength [dict get $rows $row]]"
  }
}
set master  [[lindex [dict get $rows ring] 0] getMaster]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]

# Columns
# x is snapped to the site grid away from the die edge, so no channel shrinks.
proc snap_site { x core_x site_width direction } {
  set sites [expr {($x - $core_x) / $site_width}]
  if { $direction > 0 } {
    set sites [expr {ceil($sites - 1e-6)}]
  } else {
    set sites [expr {floor($sites + 1e-6)}]
  }
  return [expr {$core_x + $sites * $site_width}]
}
set west_outer [snap_site $edge_channel $core_x $site_width 1]
set west_inner [snap_site [expr {$west_outer + $macro_w + $pair_channel}] $core_x $site_width 1]
set east_outer [snap_site [expr {$die_w - $edge_channel - $macro_w}] $core_x $site_width -1]
set east_inner [snap_site [expr {$east_outer - $pair_channel - $macro_w}] $core_x $site_width -1]
set columns [list $west_outer $west_inner $east_inner $east_outer]
set orients [list MX MX R180 R180]

# Rows
# Top edges sit 0.8 um above a multiple of 6.9 um, where the macro's pins
# met the router's tracks without overflow.
set ring_top [expr {floor(($core_t - $outer_channel - $grid_offset) / $grid_pitch) \
  * $grid_pitch + $grid_offset}]
set staging_top [expr {ceil(($core_y + $outer_channel + $macro_h - $grid_offset) / $grid_pitch) \
  * $grid_pitch + $grid_offset}]
set row_y [dict create \
  ring    [expr {$ring_top - $macro_h}] \
  staging [expr {$staging_top - $macro_h}]]

# Place the macros
foreach row {ring staging} {
  set by_name [dict create]
  foreach inst [dict get $rows $row] {
    dict set by_name [$inst getName] $inst
  }
  foreach name [lsort [dict keys $by_name]] x $columns orient $orients {
    set inst [dict get $by_name $name]
    set y [dict get $row_y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 912 [format "%-8s %-40s x %8.2f y %8.2f %s" $row [$inst getName] $x $y $orient]
  }
}
utl::info FLW 913 [format "channels: north %.2f, centre %.2f, south %.2f, middle gap %.2f um" \
  [expr {$core_t - $ring_top}] \
  [expr {[dict get $row_y ring] - $staging_top}] \
  [expr {[dict get $row_y staging] - $core_y}] \
  [expr {$east_inner - $west_inner - $macro_w}]]

# Macro pin nets
# The pipeline keeps a register at every macro pin (ring address and capture
# registers, staging write registers), and its long wire on the register's
# other side. These nets weigh more in placement, so each such register is
# placed beside its macro rather than beside the logic that feeds it.
set pin_net_weight 8
set weighted 0
foreach row {ring staging} {
  foreach inst [dict get $rows $row] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {clk0 clk1} } {
        $net setWeight $pin_net_weight
        incr weighted
      }
    }
  }
}
utl::info FLW 915 "$weighted macro pin nets weighted $pin_net_weight"

# Channel blockages
# The global placer would fill the side channels with logic and leave their
# mouths congested, so they are closed to it with soft blockages; legalization
# and repair may still use them.
foreach row {ring staging} {
  set y0 [dict get $row_y $row]
  set y1 [expr {$y0 + $macro_h}]
  foreach {x0 x1} [list \
    $core_x $west_outer \
    [expr {$west_outer + $macro_w}] $west_inner \
    [expr {$east_inner + $macro_w}] $east_outer \
    [expr {$east_outer + $macro_w}] [expr {double([$core xMax]) / $dbu}]] {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}
