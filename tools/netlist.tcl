# =============================================================================
# netlist.tcl              Netlist of a saved layout database
# =============================================================================
#
# laypnr -exit tools/netlist.tcl, with LAYOUT_DB and NETLIST in the environment

read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST)
