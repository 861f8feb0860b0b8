# =============================================================================
# case_ports.tcl           Repeaters on long wires and test ports
# =============================================================================

# The repairs leave the nets of ports under set_case_analysis alone, since
# their value is constant in every mode, but sign-off still holds their slew.
# scan_en and scan_mode run about two millimetres from the west edge to the
# middle of the logic, so every net gets a repeater at least each millimetre,
# test ports included, before legalization.
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20 -max_wire_length 1000

source [file join [file dirname [info script]] padding.tcl]
