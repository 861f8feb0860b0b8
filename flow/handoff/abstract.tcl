# =============================================================================
# abstract.tcl             LEF abstract of the routed block
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

write_abstract_lef $::env(HANDOFF_LEF)
