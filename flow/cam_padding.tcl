# =============================================================================
# cam_padding.tcl          Placement room around the slot CAM compare logic
# =============================================================================

# The slot CAM's tag and state registers each feed the lookups of every lane.
# Packed at the design's density, the nets of that compare logic need more
# tracks than the area holds, mostly on met2. The CAM's registers get one
# site of room on each side, and the two levels of logic behind them, whose
# small gates carry most of the pins, get two.
set block      [ord::get_db_block]
set frontier   {}
set cam_cells  {}

foreach inst [$block getInsts] {
  if {[string match {u_slot_cam.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend frontier $inst
    lappend cam_cells $inst
    set cam_seen([$inst getName]) 1
  }
}
set cam_registers [llength $cam_cells]

for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        set name [$cell getName]
        if {[info exists cam_seen($name)] || ![$sink isInputSignal]} {
          continue
        }
        if {[[$cell getMaster] isSequential] || [[$cell getMaster] getType] ne "CORE"} {
          continue
        }
        set cam_seen($name) 1
        lappend next $cell
      }
    }
  }
  lappend cam_cells {*}$next
  set frontier $next
}

set reg_names [lmap inst [lrange $cam_cells 0 [expr {$cam_registers - 1}]] {string map {[ \\[ ] \\]} [$inst getName]}]
set logic_names [lmap inst [lrange $cam_cells $cam_registers end] {string map {[ \\[ ] \\]} [$inst getName]}]
set_placement_padding -instances [get_cells $reg_names] -left 1 -right 1
set_placement_padding -instances [get_cells $logic_names] -left 2 -right 2
puts "cam_padding: $cam_registers registers and [expr {[llength $cam_cells] - $cam_registers}] cells behind them padded"
array unset cam_seen
