# =============================================================================
# pdn.tcl                  Supply nets and power grid
# =============================================================================

# Supply connections
# The SRAM's own supply pins are vccd1 and vssd1.
add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met1 rails, met4 straps over the standard cells and met5 straps across the
# die. The met5 straps run east-west through the macro rows and end on the
# die edge, where they are the block's supply pins. met5 carries no signal,
# so its straps are twice the stock width to hold the drop over 4.2 mm.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 27.20 -offset 13.60 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The macro's met4 ring is joined to every met5 strap that crosses it.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8} -halo {2.76 2.72 2.76 2.72} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
