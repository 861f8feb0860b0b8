# =============================================================================
# extract.tcl              Parasitics of the routed layout at one corner
# =============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

# Via resistances, which the technology LEF leaves out
source $::env(HANDOFF_SET_RC)

extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
