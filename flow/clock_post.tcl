# =============================================================================
# clock_post.tcl           Macro clocks, propagated constraints, repair
# =============================================================================

set small_tree_cell sky130_fd_sc_hd__clkbuf_8

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc iterm_centre { iterm dbu } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Leaf tree balance, on the placement's parasitics
source [file join [file dirname [info script]] clock_balance.tcl]
foreach buffer [balance_trees $::tap_nets 6 placement] {
  set_dont_touch $buffer
}

# Register leaf nets of clk_core
# The walk goes from the port through the buffers and inverters of the trunk
# and the trees, and stops at the clock gates. A net that drives a register
# clock pin is a leaf.
set leaves {}
set visited [dict create]
set queue [list [[$block findBTerm clk_core] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL" } {
      incr registers
    } elseif { [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv)_[0-9]+$} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if { $registers > 0 && $driver ne "NULL" } {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [iterm_centre $iterm $dbu]
    }
    lappend leaves [list $net $points]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 963 "no register leaf nets found under clk_core"
}

# Macro clock pins onto the leaf with the nearest pin
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [iterm_centre $iterm $dbu] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net points
    foreach point $points {
      lassign $point leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if { $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  utl::info FLW 964 [format "%s/%s on %s, nearest pin %.0f um away" \
    $inst_name $pin_name [$best getName] $best_distance]

  # The leaf was sized for its registers alone, and an inv_1 with one
  # register and a port gate gave 234 ps of clock slew at tt. Its driver is
  # raised to drive 4 at least.
  foreach driver [$best getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set leaf_cell [$driver getInst]
    if { [regexp {^(.*)_([0-9]+)$} [[$leaf_cell getMaster] getName] -> family drive] && $drive < 4 } {
      $leaf_cell swapMaster [[ord::get_db] findMaster ${family}_4]
      utl::info FLW 969 "[$leaf_cell getName] raised to ${family}_4 for the port gate"
    }
  }
}

# Small clocks
# The tree builder can leave a clock of a few registers without a tree,
# which sign-off refuses, so such a port gets one buffer.
foreach port {clk_pix clk_reg} {
  set net [[$block findBTerm $port] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne "NULL" && [[$iterm getInst] findITerm SCD] eq "NULL" } {
      set buffered 1
    }
  }
  if { !$buffered } {
    insert_buffer -buffer_cell $small_tree_cell -net [get_nets [$net getName]] \
      -buffer_name ${port}_root -net_name ${port}_tree
    utl::warn FLW 965 "$port had no tree, so one buffer was inserted"
  }
}

# Constraints with the built tree
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# Repair at both corners
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
write_stage_report 4_cts
