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

# Macro port gates
# The tree builder puts the 16 SRAM port gates, each the only load of its
# output, on a tree of their own, which can clock them well ahead of the
# registers. They are taken off here and joined to the register tree once
# it is built (clock_post.tcl).
set port_net [[$block findBTerm clk_core] getNet]
set ::macro_clock_pins {}
set macro_gate_nets {}
foreach iterm [$port_net getITerms] {
  set gclk [[$iterm getInst] findITerm GCLK]
  if { $gclk eq "NULL" || [$gclk getNet] eq "NULL" } {
    continue
  }
  foreach load [[$gclk getNet] getITerms] {
    if { [[[$load getInst] getMaster] getName] eq $macro_master } {
      lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      lappend macro_gate_nets [[$gclk getNet] getName]
      break
    }
  }
}
foreach pin $::macro_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
utl::info FLW 960 "[llength $::macro_clock_pins] macro port gates taken off clk_core"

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
# their clock arrivals must stay within 3% of the period of their mean, so
# all of them share the tap of their mean x and one leaf tree. The first and
# last register of each clk_core scan chain are port registers too, and
# join them there.
set port_registers [dict create]
foreach pin [concat \
  [get_fanout -from [get_ports {cell_t* tile_tready}] -endpoints_only] \
  [get_fanin -to [get_ports {cell_tready tile_t*}] -startpoints_only]] {
  if { ![get_property $pin is_port] } {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
set chain_ends [dict create]
foreach chain {0 1 2 3 4 5} {
  foreach pin [concat \
    [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only] \
    [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only]] {
    if { ![get_property $pin is_port] } {
      dict set chain_ends [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
}
set sum_x 0.0
foreach name [dict keys $port_registers] {
  set box [[$block findInst $name] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set port_tap [expr {min([llength $taps] - 1, max(0, \
  int(floor(($sum_x / max(1, [dict size $port_registers]) - $core_x0) / $slice_w))))}]

# Port tree
# The port registers get a tree of their own, so that the balance step can
# set their arrival against the mean of all registers without moving a
# tap's other sinks. It is fed from the centre of the trunk, so that it
# comes early and the balance delays it. Fed beside the port tap's buffer
# it came 0.35 ns after the mean, which no delay on the others can mend.
set sum_y 0.0
foreach name [dict keys $port_registers] {
  set box [[$block findInst $name] getBBox]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set port_count [expr {max(1, [dict size $port_registers])}]
set port_buffer [trunk_buffer $block $master clk_core_trunk_port [expr {$sum_x / $port_count}] \
  [expr {$sum_y / $port_count}] [[$centre findITerm X] getNet]]
lappend trunk_insts $port_buffer
set port_tree_net [[$port_buffer findITerm X] getNet]

# Sinks onto the taps
# A clock gate drives a tree of its own, so it takes its clock ahead of the
# tap buffer, and the balance step delays its tree where it comes early. On
# the tap net, a gate's registers came a gate delay and more after the
# registers around them, up to 1.07 ns for a gate of 32 registers.
set tap_gates {}
set end_sinks [dict create]
foreach iterm $sinks {
  if { [lsearch -exact $::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] >= 0 } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {min([llength $taps] - 1, max(0, int(floor(($x - $core_x0) / $slice_w))))}]
  set name [[$iterm getInst] getName]
  set tap [lindex $taps $index]
  if { [dict exists $port_registers $name] } {
    $iterm connect $port_tree_net
    lset counts $index [expr {[lindex $counts $index] + 1}]
    continue
  }
  if { [dict exists $chain_ends $name] } {
    dict lappend end_sinks $index $iterm
    lset counts $index [expr {[lindex $counts $index] + 1}]
    continue
  }
  set gclk [[$iterm getInst] findITerm GCLK]
  if { $gclk ne "NULL" } {
    $iterm connect [[$tap findITerm A] getNet]
    lappend tap_gates [[$gclk getNet] getName]
  } else {
    $iterm connect [[$tap findITerm X] getNet]
  }
  lset counts $index [expr {[lindex $counts $index] + 1}]
}

# Chain end trees
# The chains run from the west edge to the east edge, so their ends lie at
# the die edges, far from the port tree. The ends in each slice get a tree
# of their own, fed beside that slice's tap buffer, which the balance step
# sets against the mean like the port tree. On the port tree itself they
# stretched it across the die and made it the latest tree by 0.9 ns.
set end_nets {}
dict for {index iterms} $end_sinks {
  set tap [lindex $taps $index]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [lmap v [list [[[$iterm getInst] getBBox] xMin] [[[$iterm getInst] getBBox] yMin]] {expr {double($v) / $dbu}}] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set buffer [trunk_buffer $block $master "[$tap getName]_ends" [expr {$sum_x / $count}] \
    [expr {$sum_y / $count}] [[$tap findITerm A] getNet]]
  lappend trunk_insts $buffer
  foreach iterm $iterms {
    $iterm connect [[$buffer findITerm X] getNet]
  }
  lappend end_nets [[[$buffer findITerm X] getNet] getName]
}
set gated_ends [expr {[dict size $chain_ends] - [llength [concat {*}[dict values $end_sinks]]]}]
global_connect
set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]
utl::info FLW 961 [format "clk_core trunk at y %.2f um: %d buffers, tap loads %s, %d port registers on tap %d, %d chain ends on %d trees, %d gates ahead of the taps" \
  $trunk_y [llength $trunk_insts] $counts [dict size $port_registers] $port_tap \
  [expr {[dict size $chain_ends] - $gated_ends}] [llength $end_nets] [llength $tap_gates]]
if { $gated_ends > 0 } {
  utl::warn FLW 968 "$gated_ends clk_core chain ends are behind clock gates and keep their gate's tree"
}

# Tree builder
# Trees are grown on the tap nets, on the nets behind the clock gates (left
# out, these get no tree) and on the two small clocks from their ports.
set tree_nets [concat [lmap inst $taps {[[$inst findITerm X] getNet] getName}] [list [$port_tree_net getName]] $end_nets]
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if { $gclk ne "NULL" && [$gclk getNet] ne "NULL" \
    && [lsearch -exact $macro_gate_nets [[$gclk getNet] getName]] < 0 } {
    lappend tree_nets [[$gclk getNet] getName]
  }
}
foreach port {clk_pix clk_reg} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set tree_options [expr {[info exists ::env(CTS_TREE_ARGS)] ? $::env(CTS_TREE_ARGS) : ""}]
set ::env(CTS_ARGS) [concat [list -clk_nets $tree_nets] $tree_options]
set ::tap_nets [concat [lmap inst $taps {[[$inst findITerm X] getNet] getName}] [list [$port_tree_net getName]] \
  $end_nets $tap_gates]
set ::port_tap_net [$port_tree_net getName]
utl::info FLW 962 "clock trees on [llength $tree_nets] nets: $::env(CTS_ARGS)"
