# =============================================================================
# clock_trunk.tcl          Core clock trunk and tap nets
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Trunk
#   root     clk_core pin at the south centre, one buffer beside it
#   spine    up the middle gap to the centre of the centre channel
#   trunk    east-west along the channel as a binary tree, three levels
#   taps     eight buffers, one at the middle of each eighth of the core
# Every clk_core sink drives off the tap of its eighth, and the tree builder
# grows a leaf tree on each tap net alone. The trunk is dont_touch.
set trunk_cell   sky130_fd_sc_hd__clkbuf_16
set trunk_levels 3
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set master [$db findMaster $trunk_cell]
set cell_h [expr {double([$master getHeight]) / $dbu}]

# Centre channel between the staging row and the ring row
set staging_top 0.0
set ring_bottom 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $macro_master } {
    continue
  }
  set box [$inst getBBox]
  if { [string match "*u_staging*" [$inst getName]] } {
    set staging_top [expr {max($staging_top, double([$box yMax]) / $dbu)}]
  } else {
    set ring_bottom [expr {min($ring_bottom, double([$box yMin]) / $dbu)}]
  }
}
set trunk_y [expr {($staging_top + $ring_bottom) / 2.0}]

proc trunk_buffer { block master name x y input_net } {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] \
    [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# Macro clock pins
# The tree builder puts the 16 SRAM clock pins on a tree of their own, which
# can clock them well ahead of the registers. They are taken off here and
# joined to the register tree once it is built (clock_post.tcl).
set port_net [[$block findBTerm clk_core] getNet]
set ::macro_clock_pins {}
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] eq $macro_master } {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::macro_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro clock pins taken off clk_core"

# Root and spine
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set root [trunk_buffer $block $master clk_core_root $port_x \
  [expr {max($port_y, double([$core yMin]) / $dbu) + $cell_h}] $port_net]
set trunk_insts [list $root]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre [trunk_buffer $block $master clk_core_trunk $centre_x $trunk_y [[$root findITerm X] getNet]]
lappend trunk_insts $centre

# East-west trunk, each buffer feeding the middles of its two halves
set segments [list [list $core_x0 $core_x1 $centre]]
for { set level 1 } { $level <= $trunk_levels } { incr level } {
  set next {}
  foreach segment $segments {
    lassign $segment x0 x1 parent
    set middle [expr {($x0 + $x1) / 2.0}]
    foreach {a b} [list $x0 $middle $middle $x1] side {w e} {
      set name "[$parent getName]_$side"
      set inst [trunk_buffer $block $master $name [expr {($a + $b) / 2.0}] $trunk_y [[$parent findITerm X] getNet]]
      lappend trunk_insts $inst
      lappend next [list $a $b $inst]
    }
  }
  set segments $next
}

# Sinks to the tap of their slice
set taps {}
foreach segment [lsort -real -index 0 $segments] {
  lappend taps [lindex $segment 2]
}
set slice_w [expr {($core_x1 - $core_x0) / [llength $taps]}]
set counts [lrepeat [llength $taps] 0]

# Port registers
# The registers at the cell and tile stream ports lie across two slices, and
# their clock arrivals must stay within 2% of the period of their mean, so
# all of them share the tap of their mean x and one leaf tree.
set port_registers [dict create]
foreach pin [concat \
  [get_fanout -from [get_ports {cell_t* tile_tready}] -endpoints_only] \
  [get_fanin -to [get_ports {cell_tready tile_t*}] -startpoints_only]] {
  if { ![get_property $pin is_port] } {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
set sum_x 0.0
foreach name [dict keys $port_registers] {
  set box [[$block findInst $name] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set port_tap [expr {min([llength $taps] - 1, max(0, \
  int(floor(($sum_x / max(1, [dict size $port_registers]) - $core_x0) / $slice_w))))}]

# Sinks onto the taps
# A clock gate drives a tree of its own, about as deep as a tap's leaf tree,
# so it takes its clock ahead of the tap buffer. On the tap net its
# registers came about half a nanosecond late at the slow corner.
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {min([llength $taps] - 1, max(0, int(floor(($x - $core_x0) / $slice_w))))}]
  if { [dict exists $port_registers [[$iterm getInst] getName]] } {
    set index $port_tap
  }
  set tap [lindex $taps $index]
  if { [[$iterm getInst] findITerm GCLK] ne "NULL" } {
    $iterm connect [[$tap findITerm A] getNet]
  } else {
    $iterm connect [[$tap findITerm X] getNet]
  }
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
global_connect
set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]
utl::info FLW 961 [format "clk_core trunk at y %.2f um: %d buffers, tap loads %s, %d port registers on tap %d" \
  $trunk_y [llength $trunk_insts] $counts [dict size $port_registers] $port_tap]

# Tree builder
# Trees are grown on the tap nets, on the nets behind the clock gates (left
# out, these get no tree) and on the two small clocks from their ports.
set tree_nets [lmap inst $taps {[[$inst findITerm X] getNet] getName}]
foreach inst [$block getInsts] {
  if { [$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL" } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {clk_pix clk_reg} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set tree_options [expr {[info exists ::env(CTS_TREE_ARGS)] ? $::env(CTS_TREE_ARGS) : ""}]
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $tree_options]
set ::tap_nets [lrange $tree_nets 0 end-2]
set ::port_tap_net [[[[lindex $taps $port_tap] findITerm X] getNet] getName]
utl::info FLW 962 "clock trees on [llength $tree_nets] nets: $::env(CTS_ARGS)"
