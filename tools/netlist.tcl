# =============================================================================
# netlist.tcl              Netlist of a saved layout database
# =============================================================================
#
# laypnr -exit tools/netlist.tcl, with LAYOUT_DB and NETLIST in the environment

# Taps, fill, decap and antenna diodes have no logic function.
read_db $::env(LAYOUT_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
