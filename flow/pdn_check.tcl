# =============================================================================
# pdn_check.tcl            Connectivity of the supply grid
# =============================================================================

# Every strap, rail and macro ring joined to its net
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    utl::error FLW 950 "supply net $net is not connected in one piece"
  }
}
