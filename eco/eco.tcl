# =============================================================================
# eco.tcl                  Kit update ECO on the frozen routed database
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

source $kit/setRC.tcl
set banned [read_banned_cells $kit/banned_cells.txt]
set_dont_use [concat $banned $::env(ECO_DONT_USE)]

# -----------------------------------------------------------------------------
# Timing of the frozen layout on the updated rules
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which needs the wires.
extract_corners $work/frozen
read_corner_spefs $work/frozen
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_corner_spefs $work/frozen
set frozen [snapshot_instances $block]
report_figures $block $banned frozen {} $work/frozen_figures.txt

# -----------------------------------------------------------------------------
# Fillers and metal fill out, incremental routing open
# -----------------------------------------------------------------------------
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Layers and capacity as the flow's global route had them
set_routing_layers -signal met1-met4 -clock met3-met4
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Unchanged cells locked
# -----------------------------------------------------------------------------
# Every placed cell but the banned ones is locked while cells are replaced,
# added and legalized, and gets its status back afterwards, so that only new
# and resized cells move. A tie cell keeps one site free on each side (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" \
         && [lsearch -exact $banned [[$inst getMaster] getName]] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# -----------------------------------------------------------------------------
# Banned cells to allowed cells of the same function
# -----------------------------------------------------------------------------
# A drive-1 AOI or OAI cell takes the drive-2 cell of the same name. A delay
# cell or clock delay buffer takes a plain buffer of its own pins, and hold
# repair below makes up its delay where a path needs it.
set replaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $banned $master] < 0 } {
    continue
  }
  if { [regexp {^(.*)_1$} $master -> base] && [lsearch -exact $banned ${base}_2] < 0 \
         && [[ord::get_db] findMaster ${base}_2] ne "NULL" } {
    set target ${base}_2
  } else {
    set target $::env(ECO_DELAY_REPLACEMENT)
  }
  if { ![replace_cell [$inst getName] $target] } {
    utl::error ECO 1 "[$inst getName] ($master) could not take $target"
  }
  lappend replaced $inst
}
utl::info ECO 2 "[llength $replaced] banned instances replaced"

# A wider cell that fits on its own origin is put back there and locked, so
# that it counts as resized only; the others are legalized below.
foreach inst $replaced {
  lassign [dict get $frozen [$inst getName]] master x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}
set kept [resized_in_place $block $replaced]
foreach inst $kept {
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info ECO 7 "[llength $kept] of [llength $replaced] replaced cells fit on their own origin"

# -----------------------------------------------------------------------------
# Electrical limits, setup and hold at every corner
# -----------------------------------------------------------------------------
# The repair aims 20% under the slew limit, as the frozen layout's does,
# and takes the nets of ports under case analysis too (scan_mode), whose
# long wire the kit's larger capacitance takes over the limit.
repair_design -slew_margin 20 -case_ports
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
report_figures $block $banned repaired $frozen $work/repaired_figures.txt

# -----------------------------------------------------------------------------
# Legalization of new and resized cells
# -----------------------------------------------------------------------------
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of touched nets, incremental global route
# -----------------------------------------------------------------------------
set changed [changed_instances $block $frozen]
set touched {}
dict for {name change} $changed {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info ECO 3 "[dict size $changed] instances changed, [dict size $touched] nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route and antennas
# -----------------------------------------------------------------------------
file delete $work/route_drc.rpt
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
# Rerouted long nets can break the antenna rules again, so repair and route
# repeat until the check is clean.
set antenna_rounds 3
for { set round 1 } { 1 } { incr round } {
  set violations [check_antennas -report_file $work/antennas_$round.log]
  utl::info ECO 4 "antenna round $round: $violations nets violate"
  if { $violations == 0 } {
    break
  }
  if { $round > $antenna_rounds } {
    utl::error ECO 5 "antenna violations remain after $antenna_rounds rounds of repair"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  file delete $work/route_drc.rpt
  detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set route_violations [drt_violation_count $work/route_drc.rpt]
if { $route_violations > 0 } {
  utl::error ECO 6 "$route_violations routing violations remain, see $work/route_drc.rpt"
}

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
density_fill -rules $::env(ECO_FILL_RULES)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing of the ECO layout on the updated rules
# -----------------------------------------------------------------------------
extract_corners $work/eco
read_corner_spefs $work/eco
report_figures $block $banned eco $frozen $out/navsari_dwp_eco_report.txt
write_changes $block $frozen $out/navsari_dwp_eco_changes.txt
write_placement_exceptions $block $frozen $replaced $out/navsari_dwp_eco_frozen.toml

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_db  $out/navsari_dwp_eco.odb
write_def $out/navsari_dwp_eco.def
