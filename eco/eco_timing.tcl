# =============================================================================
# eco_timing.tcl           Timing of one mode on the ECO layout
# =============================================================================

set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] eco_common.tcl]

# Libraries and the ECO database
define_corners {*}[dict keys $eco_corners]
dict for {corner values} $eco_corners {
  lassign $values liberty rules
  read_liberty -corner $corner $::env(ECO_LIB_DIR)/sky130_fd_sc_hd__$liberty.lib
  read_liberty -corner $corner $::env(ECO_SRAM_LIB)
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set banned [read_banned_cells $::env(ECO_KIT_DIR)/banned_cells.txt]

# Parasitics that the ECO extracted from its final layout
set stem $::env(ECO_DIR)/work/eco
read_corner_spefs $stem
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_corner_spefs $stem

# Slack and limits of the mode
report_figures $block $banned "$::env(ECO_MODE) mode, ECO" {} $::env(ECO_DIR)/timing_$::env(ECO_MODE).txt
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
