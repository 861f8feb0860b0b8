# =============================================================================
# clock_balance.tcl        Leaf tree balance of clk_core
# =============================================================================

# Mean late clock arrival at the registers below a net, through buffers,
# inverters and clock gates, or -1 where no register is found
proc tree_latency { net } {
  set total 0.0
  set count 0
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && [$inst findITerm GCLK] eq "NULL" } {
        set pin [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/CLK]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      } elseif { [regexp {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|sdlclkp)_[0-9]+$} [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [expr {$count ? $total / $count : -1.0}]
}

# Root nets of the trees below the trunk
# Each trunk buffer that drives more than the trunk (a tap, the port tree,
# a chain end tree) roots one tree, and so does each clock gate that takes
# its clock from the trunk.
proc tree_roots { } {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if { ![string match "clk_core_trunk*" [$inst getName]] && [$inst getName] ne "clk_core_root" } {
      continue
    }
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] || [string match "clk_core_trunk*" [$load getName]] } {
        continue
      }
      if { [$load findITerm GCLK] ne "NULL" } {
        lappend roots [[$load findITerm GCLK] getNet]
      } elseif { [lsearch -exact $roots $net] < 0 } {
        lappend roots $net
      }
    }
  }
  return [lmap net $roots {$net getName}]
}

# Balance
# The tree builder balances each tree on its own, so trees of few registers
# come out early at the slow corner, and with them the port registers on
# their tree. Each tree that comes before the mean of all clk_core registers
# by more than half a buffer gets buffers ahead of its first cells, about
# one for each 0.2 ns that it is early, round by round. Late trees are left
# as they are. Returns the buffers that it inserted.
proc balance_trees { names rounds parasitics } {
  set block [ord::get_db_block]
  set core_net [[$block findBTerm clk_core] getNet]
  set step  0.08
  set delay 0.2
  set cell  sky130_fd_sc_hd__clkbuf_8
  set buffers {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set target [tree_latency $core_net]
    set delayed {}
    foreach name $names {
      set net [$block findNet $name]
      set latency [tree_latency $net]
      if { $latency < 0 } {
        utl::warn FLW 968 "no register found below $name, left as it is"
        continue
      }
      if { $latency >= $target - $step } {
        continue
      }
      # The tap buffers are dont_touch, so the buffer goes in ahead of the
      # loads. Earlier balance buffers among the loads are dont_touch too,
      # and are released for the insertion.
      set loads {}
      set held {}
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } {
          set load [sta::db_inst_to_sta [$iterm getInst]]
          lappend loads [get_pins [get_full_name $load]/[[$iterm getMTerm] getName]]
          if { [[$iterm getInst] isDoNotTouch] } {
            lappend held $load
          }
        }
      }
      if { [llength $held] > 0 } {
        unset_dont_touch $held
      }
      set count [expr {max(1, min(4, int(($target - $latency) / $delay)))}]
      for { set index 0 } { $index < $count } { incr index } {
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins $loads \
          -buffer_name ${name}_delay -net_name ${name}_delayed]
      }
      if { [llength $held] > 0 } {
        set_dont_touch $held
      }
      lappend delayed [format "%s %.3f x%d" $name $latency $count]
    }
    utl::info FLW 967 [format "balance on %s parasitics, round %d, mean %.3f ns, delayed: %s" \
      $parasitics $round $target $delayed]
    if { [llength $delayed] == 0 } {
      break
    }
    if { $parasitics eq "placement" } {
      estimate_parasitics -placement
    } else {
      break
    }
  }
  return $buffers
}
