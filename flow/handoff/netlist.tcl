# =============================================================================
# netlist.tcl              Routed netlist with and without supply pins
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Cells without logic
# Taps, fill, decap and antenna diodes are left out of the logic netlist. The
# netlist with supplies keeps every cell but fill, which holds no device.
set physical {}
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_[0-9]+$} $name]} {
      lappend physical $name
    }
    if {[regexp {__fill_[0-9]+$} $name]} {
      lappend fill $name
    }
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_PG_NETLIST)
