# =============================================================================
# navsari_dwp_eco.toml     Sign-off configuration of the kit update ECO
# =============================================================================

# The ECO writes the list of replaced cells that it had to move.
include = ["signoff/navsari_dwp_common.toml", "signoff/navsari_dwp_kit.toml", "$eco/navsari_dwp_eco_frozen.toml"]
name    = "navsari_dwp-eco"
design  = "design.json"

[vars]
start = "build/pnr/results/sky130hd/navsari_dwp/base"
eco   = "build/eco"

# The ECO changes no function, so the synthesized netlist is its reference.
[files]
synth = "build/synth/navsari_dwp.v"
def = "$eco/navsari_dwp_eco.def"
gds = "$eco/navsari_dwp_eco.gds"

# The ECO keeps the grid, so its feed points equal the frozen design's.
[[rebuilt]]
committed = "signoff/navsari_dwp_supply.toml"
built     = "$eco/navsari_dwp_supply.toml"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------
[frozen]
start = "$start/6_final.def"
keep  = ["pins", "pin_order", "outline", "logic", "placement"]

# Fewer than 10% of the placed instances may change.
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max    = 0.10

# Power on the workload at ss_100C_1v60, 10% below E6's 151.6 mW of release
# 1.0.1
[[goal]]
figure = "power_mw"
max    = 136.4
