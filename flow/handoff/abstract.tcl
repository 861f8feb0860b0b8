# =============================================================================
# abstract.tcl             LEF abstract of the routed block
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set block  [ord::get_db_block]
set design [$block getName]
set units  [$block getDefUnits]
set die    [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die of $design does not start at the origin"
}

proc microns {value} {
  string trimright [string trimright [format %.3f [expr {$value / double($::units)}]] 0] .
}

proc rect {box} {
  join [lmap value $box {microns $value}]
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# The signal pins, with their antenna figures, are taken as the abstract
# writer gives them. Its supply pins and obstructions are replaced below.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_PIN_LEF)
set file [open $::env(HANDOFF_PIN_LEF)]
set lines [split [read $file] \n]
close $file

set signal_pins {}
set occupied {}
set section ""
foreach line $lines {
  if {$section eq ""} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section pin
      set text $line\n
      set use SIGNAL
    } elseif {$line eq "  OBS"} {
      set section obs
    }
    continue
  }
  if {$section eq "obs"} {
    if {$line eq "  END"} {
      set section ""
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      lappend occupied $layer
    }
    continue
  }
  append text $line\n
  regexp {^\s+USE (\w+) ;} $line -> use
  if {$line eq "  END $pin"} {
    if {$use ni {POWER GROUND}} {
      append signal_pins $text
    }
    set section ""
  }
}

set signal_bterms [llength [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set bterm
}]]
set written [regexp -all -line {^  PIN } $signal_pins]
if {$written != $signal_bterms} {
  error "abstract writer gave $written signal pins for $signal_bterms ports"
}
if {![llength $occupied]} {
  error "abstract writer gave no occupied layer"
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# Each met5 strap of the grid is one port of its supply pin. The straps run
# the full width of the die, so the parent can join them at either edge.
set strap_layer met5
set supply_pins ""
set strap_spans {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {![$net isSpecial] || $type ni {POWER GROUND}} continue

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      if {[$box getWireShapeType] ne "STRIPE"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        error "[$net getName] strap at y [microns [$box yMin]] does not span the die"
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend strap_spans [list [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "[$net getName] has no strap on $strap_layer"
  }

  set bterms [$net getBTerms]
  set name [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
  append supply_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n"
  foreach strap [lsort -integer -index 1 $straps] {
    append supply_pins "    PORT\n      LAYER $strap_layer ;\n        RECT  [rect $strap] ;\n    END\n"
  }
  append supply_pins "  END $name\n"
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# Each occupied layer is closed over the whole die. The strap layer is
# closed only between and around the straps, so that no supply pin lies
# under an obstruction.
set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions ""
foreach layer $occupied {
  append obstructions "    LAYER $layer ;\n"
  if {$layer ne $strap_layer} {
    append obstructions "      RECT  [rect $die_rect] ;\n"
    continue
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $strap_spans] {
    lassign $span low high
    if {$low > $bottom} {
      append obstructions "      RECT  [rect [list [$die xMin] $bottom [$die xMax] $low]] ;\n"
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < [$die yMax]} {
    append obstructions "      RECT  [rect [list [$die xMin] $bottom [$die xMax] [$die yMax]]] ;\n"
  }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set file [open $::env(HANDOFF_LEF) w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS\n    DATABASE MICRONS $units ;\nEND UNITS\n"
puts $file "MACRO $design"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN $design 0 0 ;"
puts $file "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"
puts -nonewline $file $supply_pins
puts -nonewline $file $signal_pins
puts $file "  OBS"
puts -nonewline $file $obstructions
puts $file "  END"
puts $file "END $design\n"
puts $file "END LIBRARY"
close $file
