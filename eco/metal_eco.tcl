# =============================================================================
# metal_eco.tcl            Metal-only ECO from spare cells
# =============================================================================

set_thread_count $::env(ECO_THREADS)
set out  $::env(ECO_DIR)
set kit  $::env(ECO_KIT_DIR)
set work $out/work
file mkdir $work
source [file join [file dirname [info script]] eco_common.tcl]

# -----------------------------------------------------------------------------
# Libraries, database and updated RC
# -----------------------------------------------------------------------------
define_corners {*}[dict keys $eco_corners]
dict for {corner values} $eco_corners {
  lassign $values liberty rules
  read_liberty -corner $corner $::env(ECO_LIB_DIR)/sky130_fd_sc_hd__$liberty.lib
  read_liberty -corner $corner $::env(ECO_SRAM_LIB)
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $kit/setRC.tcl
set banned [read_banned_cells $kit/banned_cells.txt]
set start [snapshot_instances $block]

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------
# The change file lists gates of spare types and pins that move to a new
# net. A connection names an existing net, the net on an existing pin
# (INSTANCE/PIN, as it was before the change), tie_high, or a new net.
set gates {}
set moves {}
proc gate { name kind pins } {
  lappend ::gates [list $name $kind $pins]
}
proc move { pin net } {
  lappend ::moves [list $pin $net]
}
source $::env(ECO_CHANGE)

proc pin_of { reference } {
  set slash [string last / $reference]
  set inst [$::block findInst [string range $reference 0 [expr {$slash - 1}]]]
  if { $slash < 0 || $inst eq "NULL" } {
    utl::error ECO 20 "no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if { $iterm eq "NULL" } {
    utl::error ECO 21 "no pin $reference"
  }
  return $iterm
}

# Existing nets are resolved before anything moves.
set new_nets {}
set resolved [dict create]
foreach entry [concat [lmap gate $gates {lindex $gate 2}] [lmap move $moves {list pin [lindex $move 1]}]] {
  foreach {pin reference} $entry {
    if { [dict exists $resolved $reference] || $reference eq "tie_high" } {
      continue
    }
    if { [string first / $reference] >= 0 } {
      set net [[pin_of $reference] getNet]
      if { $net eq "NULL" } {
        utl::error ECO 22 "$reference is on no net"
      }
      dict set resolved $reference $net
    } elseif { [$block findNet $reference] ne "NULL" } {
      dict set resolved $reference [$block findNet $reference]
    } else {
      lappend new_nets $reference
      dict set resolved $reference [odb::dbNet_create $block eco_$reference]
    }
  }
}

# -----------------------------------------------------------------------------
# Spare mapping
# -----------------------------------------------------------------------------
# Free spares by cell. A spare is free while every input is on its
# cluster's tie and no output is connected, so the spares that an earlier
# ECO took stay out of the pool.
set pool [dict create]
set free [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+)_(\w+?)_\d+$} [$inst getName] -> cluster kind] } {
    continue
  }
  dict incr pool $kind
  set tied 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm getIoType] eq "INPUT" } {
      if { $net eq "NULL" || [$net getName] ne "${cluster}_low" } {
        set tied 0
      }
    } elseif { $net ne "NULL" } {
      set tied 0
    }
  }
  if { $tied } {
    dict lappend free $kind $inst
  }
}
set counts {}
dict for {kind total} $pool {
  lappend counts "$kind [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}] of $total"
}
utl::info ECO 33 "free spares by cell: [join $counts {, }]"

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Anchor points of a gate: the existing pins on its nets, and the spares
# already taken by gates that share a new net with it
proc anchors { pins mapped } {
  set points {}
  foreach {pin reference} $pins {
    if { $reference eq "tie_high" } {
      continue
    }
    if { [string first / $reference] >= 0 } {
      lappend points [centre [[pin_of $reference] getInst]]
      continue
    }
    if { [lsearch -exact $::new_nets $reference] < 0 } {
      foreach iterm [[dict get $::resolved $reference] getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend points [centre [$iterm getInst]]
        }
      }
      continue
    }
    foreach {name entry} $mapped {
      if { [lsearch -exact [lindex $entry 1] $reference] >= 0 } {
        lappend points [centre [lindex $entry 0]]
      }
    }
  }
  return $points
}

set mapped [dict create]
set waiting $gates
while { [llength $waiting] > 0 } {
  set later {}
  foreach gate $waiting {
    lassign $gate name kind pins
    set points [anchors $pins $mapped]
    if { [llength $points] == 0 } {
      lappend later $gate
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    if { ![dict exists $free $kind] || [llength [dict get $free $kind]] == 0 } {
      utl::error ECO 23 "no spare $kind left for $name"
    }
    set best ""
    set best_distance 1e18
    foreach spare [dict get $free $kind] {
      lassign [centre $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if { $distance < $best_distance } {
        set best $spare
        set best_distance $distance
      }
    }
    if { $best_distance > $::env(ECO_SPARE_REACH) * $::dbu } {
      utl::error ECO 32 [format "nearest spare %s for %s is %.0f um from its anchors" $kind $name \
        [expr {$best_distance / double($::dbu)}]]
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set mapped $name [list $best [dict values $pins] $best_distance]
  }
  if { [llength $later] == [llength $waiting] } {
    utl::error ECO 24 "gates with no pin on an existing net or a mapped gate: [lmap gate $later {lindex $gate 0}]"
  }
  set waiting $later
}

# The exhaustion checks need the mapping alone.
if { [info exists ::env(ECO_MAP_ONLY)] && $::env(ECO_MAP_ONLY) } {
  utl::info ECO 34 "[dict size $mapped] gates mapped, stopped before any connection"
  exit
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# Layers and capacity as the flow's global route had them
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

# Each spare leaves its tie and takes the gate's connections. An input that
# the gate leaves open is an error, so no spare input floats.
foreach gate $gates {
  lassign $gate name kind pins
  set spare [lindex [dict get $mapped $name] 0]
  regexp {^(spare_\d+)_} [$spare getName] -> cluster
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      if { [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error ECO 25 "$kind has no pin $pin ($name)"
    }
    if { $reference eq "tie_high" } {
      set tie [$block findInst ${cluster}_tie]
      $tie setDoNotTouch 0
      set net [[$tie findITerm HI] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block ${cluster}_high]
        [$tie findITerm HI] connect $net
      }
    } else {
      set net [dict get $resolved $reference]
    }
    $iterm connect $net
    touch $net
  }
  foreach iterm [$spare getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error ECO 26 "[$spare getName] pin [[$iterm getMTerm] getName] left open ($name)"
    }
  }
}

foreach entry $moves {
  lassign $entry reference net_name
  set iterm [pin_of $reference]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $resolved $net_name]
  touch [dict get $resolved $net_name]
}

# Every new net has exactly one driver and at least one load.
foreach net_name $new_nets {
  set net [dict get $resolved $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 } {
    utl::error ECO 27 "new net $net_name has $drivers drivers and $loads loads"
  }
}

# -----------------------------------------------------------------------------
# Wires of touched nets, metal fill below met5, incremental route
# -----------------------------------------------------------------------------
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set fill_layers {met1 met2 met3 met4}
set fills_removed 0
foreach fill [$block getFills] {
  if { [[$fill getTechLayer] getName] in $fill_layers } {
    odb::dbFill_destroy $fill
    incr fills_removed
  }
}
utl::info ECO 28 "[llength $gates] spares taken, [llength $moves] pins moved, [dict size $touched] nets to route again, $fills_removed fill shapes removed below met5"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------
# The router cures an antenna violation with a jumper or, failing that, a
# diode in place of a filler. ECO_BRIDGE_ANTENNAS leaves it jumpers alone.
# M1's route needed no diode and is built without it, so that its layout
# stays as released.
file delete $work/route_drc.rpt
set instances_before [llength [$block getInsts]]
set antenna_option [expr {[info exists ::env(ECO_BRIDGE_ANTENNAS)] && $::env(ECO_BRIDGE_ANTENNAS) ? "-bridge_antennas" : ""}]
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$antenna_option
set instances_added [expr {[llength [$block getInsts]] - $instances_before}]
if { $instances_added != 0 } {
  utl::error ECO 35 "the router changed the instance count by $instances_added, which a metal-only change cannot"
}
# Antenna repair would add diode cells, which a metal-only change cannot,
# so a violation stops the ECO.
set violations [check_antennas -report_file $work/antennas.log]
if { $violations > 0 } {
  utl::error ECO 30 "$violations nets violate the antenna rules, see $work/antennas.log"
}
set route_violations [drt_violation_count $work/route_drc.rpt]
if { $route_violations > 0 } {
  utl::error ECO 31 "$route_violations routing violations remain, see $work/route_drc.rpt"
}

# The rules name met1 to met4 only, so that met5 keeps its fill.
density_fill -rules $::env(ECO_FILL_RULES)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing of the metal ECO layout on the updated rules
# -----------------------------------------------------------------------------
extract_corners $work/eco
read_corner_spefs $work/eco
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_corner_spefs $work/eco

# Output names, those of M1 unless the make rule gives others
set stem $out/[expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "navsari_dwp_metal"}]
report_figures $block $banned "metal ECO" $start ${stem}_report.txt

# Spares taken and the slack at the pins that the change drives
set report [open ${stem}_spares.txt w]
puts $report "# generated by eco/metal_eco.tcl"
foreach gate $gates {
  lassign $gate name kind pins
  lassign [dict get $mapped $name] spare nets distance
  lassign [centre $spare] x y
  puts $report [format "%-28s %-9s %-22s at %8.2f %8.2f um, %6.1f um from its anchors" $name $kind     [$spare getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
set endpoints {}
foreach entry $moves {
  lappend endpoints [get_pins [lindex $entry 0]]
}
foreach gate $gates {
  set spare [lindex [dict get $mapped [lindex $gate 0]] 0]
  if { [$spare findITerm D] ne "NULL" } {
    lappend endpoints [get_pins [$spare getName]/D]
  }
}
foreach corner {slow fast} {
  foreach kind {max min} {
    set paths [find_timing_paths -to $endpoints -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $report "worst $kind slack at the changed endpoints, $corner: $slack ns"
  }
}
close $report
write_changes $block $start ${stem}_changes.txt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db  $stem.odb
write_def $stem.def
