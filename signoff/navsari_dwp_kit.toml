# =============================================================================
# navsari_dwp_kit.toml     Late kit update: technology and extraction rules
# =============================================================================

# met1 to met3 capacitance raised by 12%, written into build/kit by the kit
# update step
[platform]
lef = ["build/kit/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
rcx  = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "build/kit/rules.openrcx.sky130A.min.calibre"
