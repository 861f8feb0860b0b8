# =============================================================================
# route_setup.tcl          Routing layers and capacity for global routing
# =============================================================================

source [file join [file dirname [info script]] padding.tcl]

# Signals and clocks stay on met1 to met4; met5 carries the grid alone.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity kept back per layer
# The lower layers keep room for pin access in detailed routing. These are
# set here and not before placement, where the placer would read them too and
# spread the cells.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
