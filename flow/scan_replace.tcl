# =============================================================================
# scan_replace.tcl         Swap of every flip-flop for its scan twin
# =============================================================================

# Each flop (dfrtp_1, edfxtp_1, ...) becomes the kit's scan flop of the same
# function and drive (sdfrtp_1, sedfxtp_1, ...) under the same name. SCE goes
# to scan_en at once; SCD stays open until the chains are stitched by
# location after the first global placement.
set library_prefix sky130_fd_sc_hd__

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 920 "port scan_en has no net"
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp "^${library_prefix}(e?df\[a-z\]+_\[0-9\]+)\$" $master_name -> function] } {
    continue
  }
  set scan_master [$db findMaster "${library_prefix}s${function}"]
  if { $scan_master eq "NULL" } {
    lappend missing $master_name
    continue
  }

  # New instance with the old connections
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

if { [llength $missing] > 0 } {
  utl::error FLW 921 "no scan flop for [lsort -unique $missing]"
}
utl::info FLW 922 "$swapped flip-flops replaced by scan flip-flops"
