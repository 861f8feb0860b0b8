# =============================================================================
# navsari_dwp_metal.toml   Sign-off of the revision 2 metal-only ECO
# =============================================================================

include = ["signoff/navsari_dwp_common.toml", "signoff/navsari_dwp_kit.toml"]
name    = "navsari_dwp-metal"
design  = "build/metal/src/design.json"

[vars]
start = "build/eco"
metal = "build/metal"

# Revision 2 changes the function, so the reference is the patched RTL's
# own synthesized netlist.
[files]
synth = "$metal/synth/navsari_dwp.v"
def   = "$metal/navsari_dwp_metal.def"
gds   = "$metal/navsari_dwp_metal.gds"

# The change keeps the grid, so its feed points equal the frozen design's.
[[rebuilt]]
committed = "signoff/navsari_dwp_supply.toml"
built     = "$metal/navsari_dwp_supply.toml"

# -----------------------------------------------------------------------------
# Metal-only change of the kit-update database
# -----------------------------------------------------------------------------
[frozen]
start  = "$start/navsari_dwp_eco.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "revision 2 is taken from spare cells by changing met1 to met4, their vias and the contacts at cell pins only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Power on the workload at ss_100C_1v60, the kit-update database's goal
[[goal]]
figure = "power_mw"
max    = 136.4
