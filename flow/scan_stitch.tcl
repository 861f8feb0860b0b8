# =============================================================================
# scan_stitch.tcl          Scan chains by clock domain and location
# =============================================================================

# Chains per clock domain, so no chain needs a lockup latch
#   0-5   clk_core
#   6     clk_pix
#   7     clk_reg
# A chain runs from its scan_in pin on the west edge to its scan_out pin on
# the east edge. The core's flops are cut into six bands by y, and each chain
# takes its band in columns, up one column and down the next.
set chain_domains {clk_core {0 1 2 3 4 5} clk_pix {6} clk_reg {7}}
set column_width  50.0
set output_buffer sky130_fd_sc_hd__buf_2
set enable_buffer sky130_fd_sc_hd__buf_4
set enable_fanout 24
set enable_span   200.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Net tracing
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Follows a clock pin back through buffers, inverters and clock gates to its
# port; returns the port and whether the clock arrives inverted.
proc clock_source { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst findITerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv)_[0-9]+$} $master -> kind] } {
      if { [string match *inv* $kind] } {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      utl::error FLW 930 "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  utl::error FLW 931 "clock of [[$iterm getInst] getName] has no source port"
}

proc centre { inst dbu } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Scan flops and their domains
set flops {}
set domain [dict create]
set falling [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if { ![dict exists $chain_domains $port] } {
    utl::error FLW 932 "[$inst getName] is clocked by $port, which has no chain"
  }
  if { [regexp {n_[0-9]+$} [[$inst getMaster] getName]] } {
    set inverted [expr {!$inverted}]
  }
  lappend flops $inst
  dict set domain $inst $port
  dict set falling $inst $inverted
}

# Synchronizer stages
# A first stage (D from another domain or a constant, Q into the D of one
# flop of its own domain only) is stitched straight into its second stage,
# so no chain ends on it and no extra load hangs on its output.
set follows [dict create]
set second_stages [dict create]
foreach inst $flops {
  set d_net [[$inst findITerm D] getNet]
  if { $d_net eq "NULL" || [llength [$d_net getBTerms]] > 0 } {
    continue
  }
  set d_driver [driver_iterm $d_net]
  while { $d_driver ne "NULL" && [regexp {__buf_[0-9]+$} [[[$d_driver getInst] getMaster] getName]] } {
    set d_driver [driver_iterm [[lindex [input_iterms [$d_driver getInst]] 0] getNet]]
  }
  set foreign 1
  if { $d_driver ne "NULL" } {
    set source [$d_driver getInst]
    set foreign [expr {[dict exists $domain $source] \
      ? [dict get $domain $source] ne [dict get $domain $inst] \
      : [[$source getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
  }
  set q_net [[$inst findITerm Q] getNet]
  if { !$foreign || $q_net eq "NULL" || [llength [$q_net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if { [[$load getMTerm] getName] eq "D" && [dict exists $domain $next] \
    && [dict get $domain $next] eq [dict get $domain $inst] } {
    dict set follows $inst $next
    dict set second_stages $next 1
  }
}
utl::info FLW 933 "[dict size $follows] synchronizer first stages kept ahead of their second stage"

# Units of one or two flops, by domain
set units [dict create]
foreach inst $flops {
  if { [dict exists $second_stages $inst] } {
    continue
  }
  set members [list $inst]
  if { [dict exists $follows $inst] } {
    lappend members [dict get $follows $inst]
  }
  dict lappend units [dict get $domain $inst] $members
}

# Serpentine order over a list of units
proc serpentine { units column_width dbu x0 } {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit end] $dbu] x y
    set column [expr {int(floor(($x - $x0) / $column_width))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Chains
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set chains [dict create]
# Chain ends on free-running clocks
# A chain's first and last flops are port registers, which the clock tree
# puts on the port tap. A flop behind a clock gate can't go there, so the
# nearest single free-running flop in the chain order moves to each end.
# Units of two flops (a synchronizer's stages) stay whole.
proc gated { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK" } {
      return 1
    }
  }
  return 0
}

proc free_ends { order } {
  set free {}
  foreach unit $order {
    lappend free [expr {[llength $unit] == 1 && ![gated [lindex $unit 0]]}]
  }
  set first [lsearch -exact $free 1]
  set last [lindex [lsearch -all -exact $free 1] end]
  if { $first < 0 || $first == $last } {
    return $order
  }
  set head [lindex $order $first]
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  set order [lreplace $order $first $first]
  return [concat [list $head] $order [list $tail]]
}

dict for {port chain_ids} $chain_domains {
  if { ![dict exists $units $port] } {
    utl::error FLW 934 "no scan flops in domain $port"
  }
  set domain_units [dict get $units $port]

  # Falling-edge flops go first, so every chain shifts on one edge order.
  set rising_units {}
  set falling_units {}
  foreach unit $domain_units {
    if { [dict get $falling [lindex $unit 0]] } {
      lappend falling_units $unit
    } else {
      lappend rising_units $unit
    }
  }

  # Bands by y with equal flop counts
  set by_y {}
  foreach unit $rising_units {
    lappend by_y [list [lindex [centre [lindex $unit 0] $dbu] 1] $unit]
  }
  set by_y [lsort -real -index 0 $by_y]
  set band_count [llength $chain_ids]
  set total [llength $by_y]
  for { set band 0 } { $band < $band_count } { incr band } {
    set first [expr {$band * $total / $band_count}]
    set last [expr {($band + 1) * $total / $band_count - 1}]
    set band_units {}
    foreach item [lrange $by_y $first $last] {
      lappend band_units [lindex $item 1]
    }
    set order [free_ends [serpentine $band_units $column_width $dbu $core_x]]
    if { $band == 0 && [llength $falling_units] > 0 } {
      set order [concat [serpentine $falling_units $column_width $dbu $core_x] $order]
    }
    set flat {}
    foreach unit $order {
      lappend flat {*}$unit
    }
    dict set chains [lindex $chain_ids $band] $flat
  }
}

# Stitch
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 935 "ports scan_in\[$chain\] and scan_out\[$chain\] must exist"
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # The RTL ties scan_out low; its tie cell goes, and a buffer drives the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 } {
    set only_ties 1
    foreach iterm [$old_net getITerms] {
      if { [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
        set only_ties 0
      }
    }
    if { $only_ties } {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        set used 0
        foreach other [$tie getITerms] {
          if { [$other getNet] ne "NULL" && [$other getNet] ne $old_net && [$other isOutputSignal] } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if { $out_net eq "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster $output_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $members end]
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  utl::info FLW 936 [format "chain %d: %d flops, %s, ends on %s" $chain [llength $members] \
    [dict get $domain [lindex $members 0]] [$last getName]]
}

# Scan enable tree
# scan_en reaches every SCE pin of the flops and clock gates. Its loads are
# taken in the same column order as the chains and cut into groups of 24 or
# fewer within 200 um, each behind a buffer at its centre, level by level
# until the port drives 24 or fewer. The buffers are kept from later buffer
# removal.
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
set level 0
set enable_buffers {}
while { [llength $loads] > $enable_fanout } {
  incr level
  set keyed {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst] $dbu] x y
    set column [expr {int(floor(($x - $core_x) / $column_width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # A leaf group also ends where a load lies farther than the span from its
  # first, so that no leaf net runs the length of a sparse column.
  set groups {}
  set group {}
  foreach item $ordered {
    lassign [centre [[lindex $item 2] getInst] $dbu] x y
    if { [llength $group] > 0 } {
      lassign [centre [[lindex [lindex $group 0] 2] getInst] $dbu] first_x first_y
      set far [expr {$level == 1 && abs($x - $first_x) + abs($y - $first_y) > $enable_span}]
      if { [llength $group] >= $enable_fanout || $far } {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  lappend groups $group

  set next_loads {}
  foreach group $groups {
    set index [llength $next_loads]
    set net [odb::dbNet_create $block "scan_en_level${level}_$index"]
    set buffer [odb::dbInst_create $block [$db findMaster $enable_buffer] "scan_en_buffer_${level}_$index"]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
      lassign [centre [$iterm getInst] $dbu] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {int($sum_x / [llength $group] * $dbu)}] \
      [expr {int($sum_y / [llength $group] * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend enable_buffers [$buffer getName]
    lappend next_loads [$buffer findITerm A]
  }
  utl::info FLW 937 "scan enable level $level: [llength $next_loads] buffers"
  set loads $next_loads
}
set_dont_touch [get_cells $enable_buffers]

# New buffers join the supply nets
global_connect

# Chain report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# generated by flow/scan_stitch.tcl"
dict for {chain members} $chains {
  foreach inst $members {
    puts $report "$chain [$inst getName]"
  }
}
close $report
