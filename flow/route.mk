# =============================================================================
# route.mk                 Global and detailed routing settings
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SETTINGS)route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)route_antennas.tcl

# Capacity kept back from global routing on each layer
export ROUTE_LAYER_ADJUSTMENTS = met1 0.30 met2 0.25 met3 0.10 met4 0.10
