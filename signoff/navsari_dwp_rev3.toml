# =============================================================================
# navsari_dwp_rev3.toml    Sign-off of the revision 3 metal-only ECO
# =============================================================================

include = ["signoff/navsari_dwp_common.toml", "signoff/navsari_dwp_kit.toml"]
name    = "navsari_dwp-rev3"
design  = "$rev3/src/design.json"

[vars]
start = "build/metal"
rev3  = "build/rev3"

# Revision 3 changes the function, so the reference is the revision 3 RTL's
# own synthesized netlist.
[files]
synth = "$rev3/synth/navsari_dwp.v"
def   = "$rev3/navsari_dwp_rev3.def"
gds   = "$rev3/navsari_dwp_rev3.gds"

# The change keeps the grid, so its feed points equal the frozen design's.
[[rebuilt]]
committed = "signoff/navsari_dwp_supply.toml"
built     = "$rev3/navsari_dwp_supply.toml"

# -----------------------------------------------------------------------------
# Metal-only change of M1's layout
# -----------------------------------------------------------------------------
[frozen]
start  = "$start/navsari_dwp_metal.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "revision 3 is taken from the spares that M1 left free by changing met1 to met4, their vias and the contacts at cell pins only"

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
