# =============================================================================
# route_segments.tcl       Global routes of a saved database as segments
# =============================================================================
#
# laypnr -exit tools/route_segments.tcl, with LAYOUT_DB and SEGMENTS in the environment

read_db $::env(LAYOUT_DB)
write_global_route_segments $::env(SEGMENTS)
