# =============================================================================
# spare_cells.tcl          Spare-cell pool placed by logic density
# =============================================================================

# The flow sources this file inside a procedure, and the procedures below
# share these variables.
global dbu keepouts row_list row_height taken search_rows

# One cluster: its cells and how many of each
set cluster_mix {
  inv_2    2
  buf_2    2
  buf_4    1
  nand2_2  2
  nor2_2   2
  and2_2   2
  or2_2    1
  nand3_2  2
  nor3_2   2
  xor2_2   1
  mux2_2   1
  a21oi_2  1
  o21ai_2  1
  dfrtp_2  1
  dfxtp_2  1
}
set cell_prefix   sky130_fd_sc_hd__
set tie_master    sky130_fd_sc_hd__conb_1
set pool_clusters 64
set grid_columns  16
set grid_rows     8

# Two by two bins with this many logic cells get a cluster even where their
# share rounds to none.
set block_minimum 40

# Regions that the fresh global route of R13 overflowed: the slot CAM's
# tags and open flags, and the cell ingress's second stage. Each is the box
# of its registers' middle 90%, widened by the margin.
set keepout_groups {
  {u_slot_cam.tag_q* u_slot_cam.open_q*}
  {u_cell_ingress.stage_b_q*}
}
set keepout_margin 25.0

# The register block and the pixel ingress hold the control logic behind
# the register map and the pixel port, where late fixes are most likely, so
# each minor clock domain gets this many clusters within this distance of
# the median of its registers, and the main domain one. A median inside a
# keep-out box is taken at the box edge.
set domain_clusters 3
set domain_reach    100.0
set main_clusters   1
set main_reach      150.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  set index [expr {int($fraction * ([llength $sorted] - 1))}]
  return [lindex $sorted $index]
}

# Clock port of a register, through buffers and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin eq "NULL" } {
      set clock_pin [$inst findITerm A]
    }
    if { $clock_pin eq "NULL" } {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Logic cells, registers by domain, keep-out boxes
# -----------------------------------------------------------------------------
set logic {}
set domain_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || [regexp {__(tap|fill|decap)} [$master getName]] } {
    continue
  }
  set point [inst_centre $inst]
  lappend logic $point
  set clock [$inst findITerm CLK]
  if { $clock ne "NULL" && [$inst findITerm Q] ne "NULL" } {
    dict lappend domain_points [clock_port $clock] $point
  }
}

set keepouts {}
foreach patterns $keepout_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 940 "no register matches $patterns"
  }
  lappend keepouts [list \
    [expr {[percentile $xs 0.05] - $keepout_margin}] [expr {[percentile $ys 0.05] - $keepout_margin}] \
    [expr {[percentile $xs 0.95] + $keepout_margin}] [expr {[percentile $ys 0.95] + $keepout_margin}]]
}

# A point in a keep-out box goes to the nearest edge of that box
proc clear_of_keepouts { x y } {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# -----------------------------------------------------------------------------
# Cluster centres by logic density
# -----------------------------------------------------------------------------
# The clusters are shared out over a grid by the number of logic cells in
# each bin (largest remainder). A bin with several clusters is cut into
# equal parts along x, and each cluster goes to the median of its part.
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set bin_width  [expr {([$core xMax] - [$core xMin]) / double($dbu) / $grid_columns}]
set bin_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / $grid_rows}]
set bins [dict create]
foreach point $logic {
  lassign $point x y
  set column [expr {min($grid_columns - 1, int(($x - $core_x0) / $bin_width))}]
  set row    [expr {min($grid_rows - 1, int(($y - $core_y0) / $bin_height))}]
  dict lappend bins [list $column $row] $point
}

set shares {}
set given 0
foreach key [lsort [dict keys $bins]] {
  set exact [expr {double($pool_clusters) * [llength [dict get $bins $key]] / [llength $logic]}]
  set whole [expr {int($exact)}]
  lappend shares [list $key $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
set counts [dict create]
set index 0
foreach share $shares {
  lassign $share key whole remainder
  if { $index < $pool_clusters - $given } {
    incr whole
  }
  dict set counts $key $whole
  incr index
}

# Sparse logic, such as the write flops beside a macro: a block of two by
# two bins that holds enough logic cells but got no cluster gets one, in
# its fullest bin.
set blocks [dict create]
foreach key [dict keys $bins] {
  lassign $key column row
  dict lappend blocks [list [expr {$column / 2}] [expr {$row / 2}]] $key
}
foreach block_key [lsort [dict keys $blocks]] {
  set members [dict get $blocks $block_key]
  set cells 0
  set given_here 0
  set fullest ""
  foreach key $members {
    set size [llength [dict get $bins $key]]
    incr cells $size
    incr given_here [dict get $counts $key]
    if { $fullest eq "" || $size > [llength [dict get $bins $fullest]] } {
      set fullest $key
    }
  }
  if { $given_here == 0 && $cells >= $block_minimum } {
    dict set counts $fullest 1
  }
}

set centres {}
foreach key [lsort [dict keys $counts]] {
  set count [dict get $counts $key]
  if { $count == 0 } {
    continue
  }
  set points [lsort -real -index 0 [dict get $bins $key]]
  set size [expr {double([llength $points]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $points [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]
    set xs {}
    set ys {}
    foreach point $members {
      if { [clear_of_keepouts {*}$point] eq $point } {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if { [llength $xs] == 0 } {
      foreach point $members {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    lappend centres [clear_of_keepouts [percentile $xs 0.5] [percentile $ys 0.5]]
  }
}

# Clock domains
set main_domain ""
foreach port [dict keys $domain_points] {
  if { $main_domain eq "" || [llength [dict get $domain_points $port]] > [llength [dict get $domain_points $main_domain]] } {
    set main_domain $port
  }
}
foreach port [lsort [dict keys $domain_points]] {
  set points [dict get $domain_points $port]
  if { $port eq "" } {
    continue
  }
  if { $port eq $main_domain } {
    set wanted $main_clusters
    set reach  $main_reach
  } else {
    set wanted $domain_clusters
    set reach  $domain_reach
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  lassign [clear_of_keepouts [percentile $xs 0.5] [percentile $ys 0.5]] x y
  puts [format "spare_cells: %s, %d registers, centre %.1f %.1f" $port [llength $points] $x $y]
  set near 0
  foreach centre $centres {
    lassign $centre cx cy
    if { hypot($cx - $x, $cy - $y) <= $reach } {
      incr near
    }
  }
  for {set added $near} {$added < $wanted} {incr added} {
    lappend centres [list $x $y]
    puts "spare_cells: cluster added for $port at [format {%.1f %.1f} $x $y]"
  }
}
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Each row's taken spans in sites, from every placed instance and blockage.
# A spare keeps one free site on each side, which any padding of its
# neighbours allows.
set row_list {}
foreach row [$block getRows] {
  set site [$row getSite]
  lappend row_list [list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] \
    [$site getWidth] [$row getSiteCount] [$row getOrient] [$site getHeight] $row]
}
set row_list [lsort -integer -index 0 $row_list]

set taken [dict create]
proc take { row_index first last } {
  if { $first <= $last } {
    dict lappend ::taken $row_index [list $first $last]
  }
}

proc row_span { row_index x0 x1 } {
  lassign [lindex $::row_list $row_index] row_y row_x site_width site_count
  set first [expr {max(0, ($x0 - $row_x) / $site_width)}]
  set last  [expr {min($site_count - 1, ($x1 - $row_x + $site_width - 1) / $site_width - 1)}]
  return [list $first $last]
}

set row_height [lindex [lindex $row_list 0] 5]
proc rows_of { y0 y1 } {
  set rows {}
  set index 0
  foreach entry $::row_list {
    set row_y [lindex $entry 0]
    if { $row_y < $y1 && $row_y + $::row_height > $y0 } {
      lappend rows $index
    }
    incr index
  }
  return $rows
}

# rows by y, for the taken-span pass
set rows_at [dict create]
set index 0
foreach entry $row_list {
  dict lappend rows_at [lindex $entry 0] $index
  incr index
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set rows [rows_of [$box yMin] [$box yMax]]
  } elseif { [dict exists $rows_at [$box yMin]] } {
    set rows [dict get $rows_at [$box yMin]]
  } else {
    continue
  }
  foreach row_index $rows {
    take $row_index {*}[row_span $row_index [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row_index [rows_of [$box yMin] [$box yMax]] {
    take $row_index {*}[row_span $row_index [$box xMin] [$box xMax]]
  }
}
foreach row_index [dict keys $taken] {
  dict set taken $row_index [lsort -integer -index 0 [dict get $taken $row_index]]
}

# Nearest free run of sites for a cell of the given width, over the rows
# within the search window of the point
set search_rows 12
proc free_site { x y width_sites } {
  set best {}
  set best_distance 1e18
  set x_dbu [expr {round($x * $::dbu)}]
  set y_dbu [expr {round($y * $::dbu)}]
  set index 0
  foreach entry $::row_list {
    lassign $entry row_y row_x site_width site_count
    if { abs($row_y - $y_dbu) > $::search_rows * $::row_height } {
      incr index
      continue
    }
    set need [expr {$width_sites + 2}]
    set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
    set free_from 0
    foreach span [concat $spans [list [list $site_count $site_count]]] {
      lassign $span first last
      if { $first - $free_from >= $need } {
        set want [expr {round(double($x_dbu - $row_x) / $site_width - $width_sites / 2.0)}]
        set start [expr {max($free_from + 1, min($first - 1 - $width_sites, $want))}]
        set distance [expr {abs($row_x + $start * $site_width - $x_dbu + $width_sites * $site_width / 2.0) \
          + abs($row_y - $y_dbu)}]
        set cell_x [expr {($row_x + ($start + $width_sites / 2.0) * $site_width) / double($::dbu)}]
        set cell_y [expr {($row_y + $::row_height / 2.0) / double($::dbu)}]
        if { $distance < $best_distance && [clear_of_keepouts $cell_x $cell_y] eq [list $cell_x $cell_y] } {
          set best_distance $distance
          set best [list $index $start]
        }
      }
      set free_from [expr {max($free_from, $last + 1)}]
    }
    incr index
  }
  if { $best eq "" } {
    utl::error FLW 941 "no free site for a spare near [format {%.1f %.1f} $x $y]"
  }
  return $best
}

proc place_at { inst row_index start } {
  lassign [lindex $::row_list $row_index] row_y row_x site_width site_count orient
  set width_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  $inst setOrient $orient
  $inst setLocation [expr {$row_x + $start * $site_width}] $row_y
  $inst setPlacementStatus FIRM
  take $row_index [expr {$start - 1}] [expr {$start + $width_sites}]
  dict set ::taken $row_index [lsort -integer -index 0 [dict get $::taken $row_index]]
}

# -----------------------------------------------------------------------------
# Pool
# -----------------------------------------------------------------------------
# Every input of a spare, clock and reset pins too, is tied low by the
# cluster's tie cell, so a spare flop with a reset is held in it. The pool
# is placed FIRM, so that no later legalization moves it. Gates, ties and
# tie nets are kept from the repair steps, while flops stay free because a
# marked flop stops the tree builder.
set tie [$db findMaster $tie_master]
set tie_sites [expr {[$tie getWidth] / [lindex [lindex $row_list 0] 2]}]
set spares 0
set spare_area 0.0
set cluster 0
foreach centre $centres {
  lassign $centre x y
  set name [format spare_%02d $cluster]
  set tie_inst [odb::dbInst_create $block $tie ${name}_tie]
  place_at $tie_inst {*}[free_site $x $y $tie_sites]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie_inst findITerm LO] connect $low
  $tie_inst setDoNotTouch 1
  foreach {kind count} $cluster_mix {
    set master [$db findMaster $cell_prefix$kind]
    if { $master eq "NULL" } {
      utl::error FLW 942 "no cell $cell_prefix$kind"
    }
    set sites [expr {[$master getWidth] / [lindex [lindex $row_list 0] 2]}]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      place_at $inst {*}[free_site $x $y $sites]
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } {
          $iterm connect $low
        }
      }
      if { [$inst findITerm Q] eq "NULL" } {
        $inst setDoNotTouch 1
      }
      incr spares
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
global_connect

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "# generated by flow/spare_cells.tcl"
puts $report [format "clusters %d  spares %d  ties %d  spare area %.1f um2" $cluster $spares $cluster $spare_area]
foreach box $keepouts {
  puts $report [format "keepout %.1f %.1f %.1f %.1f" {*}$box]
}
set cluster 0
foreach centre $centres {
  puts $report [format "spare_%02d %.1f %.1f" $cluster {*}$centre]
  incr cluster
}
close $report
utl::info FLW 943 [format "%d spare cells in %d clusters, %.1f um2" $spares $cluster $spare_area]
