# =============================================================================
# navsari_dwp.toml         Sign-off configuration of the flat block
# =============================================================================

include = ["signoff/navsari_dwp_common.toml"]
design  = "design.json"

[vars]
layout = "build/pnr/results/sky130hd/navsari_dwp/base"

[files]
synth = "build/synth/navsari_dwp.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The supply feed points at the met5 strap ends, included with the common
# settings, are made from the routed DEF by scripts/power_sources.py and must
# equal a fresh copy.
[[rebuilt]]
committed = "signoff/navsari_dwp_supply.toml"
built     = "build/pnr/navsari_dwp_supply.toml"

# Power on the workload at ss_100C_1v60, 10% below R11's 150.7 mW of release
# 1.0.1
[[goal]]
figure = "power_mw"
max    = 135.6
