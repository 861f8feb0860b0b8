# =============================================================================
# placed_checks.tcl        Flow stop on constraint and supply gaps
# =============================================================================

set block [ord::get_db_block]
set faults 0

# Constraints
# check_setup returns 1 when it finds nothing.
if { ![check_setup -unconstrained_endpoints -no_clock -generated_clocks -verbose] } {
  utl::warn FLW 940 "unconstrained endpoints or unclocked registers, listed above"
  incr faults
}

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        utl::warn FLW 941 "[$inst getName] [[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if { $open_supplies > 0 } {
  incr faults
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} \
    || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
    || [$box xMin] % 5 || [$box yMin] % 5 } {
    utl::warn FLW 942 "macro [$inst getName] is unfixed, off the 5 nm grid or outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst \
      && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) \
      && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      utl::warn FLW 943 "macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
}

if { $faults > 0 } {
  utl::error FLW 944 "$faults placement checks failed"
}
utl::info FLW 945 "constraints, supplies and [llength $macros] macros checked"
