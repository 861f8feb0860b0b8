# =============================================================================
# metal.mk                 Revision 2 sources and the metal-only ECO
# =============================================================================

# The Makefile does not include this file, because its patches apply only to
# the RTL of release 1.3. M1 is built and signed off from a checkout of
# commit 3aea6db.

METAL_DIR     ?= build/metal
METAL_THREADS ?= 4

# No gate may take a spare farther than this from the pins it connects, in
# um along x and y, so that no new net needs a repeater.
METAL_SPARE_REACH ?= 400
METAL_PATCHES  = $(sort $(wildcard eco/rev2/*.patch))
METAL_CHANGE   = eco/rev2/change.tcl

METAL_WORK = $(abspath $(METAL_DIR))
METAL_SRC  = $(METAL_DIR)/src
METAL_DB   = $(METAL_WORK)/navsari_dwp_metal.odb
METAL_DEF  = $(METAL_WORK)/navsari_dwp_metal.def
METAL_GDS  = $(METAL_WORK)/navsari_dwp_metal.gds
METAL_NET  = $(METAL_WORK)/navsari_dwp_metal.v
METAL_SYNTH = $(METAL_DIR)/synth/navsari_dwp.v

.PHONY: metal-src metal-synth metal-eco metal-db metal-gds metal-netlist metal-timing check-metal \
  check-metal-exhaust equiv-metal-synth equiv-metal signoff-metal signoff-metal-run

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
# RTL, model, bench and cases of revision 2: the committed files with the
# patches applied, and a design description and file list that name them.
METAL_SOURCES = $(shell git ls-files rtl model tb tests) design.json

$(METAL_WORK)/src.sha256: FORCE $(METAL_SOURCES) $(METAL_PATCHES) scripts/metal_sources.py
	$(call eco_stamp,$(METAL_SOURCES) $(METAL_PATCHES) scripts/metal_sources.py)

metal-src: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(METAL_WORK)/src.sha256
	python3 scripts/metal_sources.py --out $(METAL_SRC) $(addprefix --patch ,$(METAL_PATCHES)) $(METAL_SOURCES)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence checks
# -----------------------------------------------------------------------------
metal-synth: $(METAL_SYNTH)

$(METAL_WORK)/synth.sha256: FORCE $(METAL_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	$(call eco_stamp,$(METAL_WORK)/src.sha256 tools/synth.tcl $(SYNTH_SDC))

$(METAL_SYNTH): $(METAL_WORK)/synth.sha256 $(SYNTH_LIB)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $(@D) $(N_LANES) $(SYNTH_LIB) $(METAL_SRC)/rtl/files.f \
	    > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; rm -f $@; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# -----------------------------------------------------------------------------
# Metal-only ECO on the kit-update database
# -----------------------------------------------------------------------------
metal-eco: metal-db metal-gds metal-netlist metal-timing metal-synth

metal-db: $(METAL_DB)

METAL_INPUTS = $(ECO_DB) $(ECO_SRAM_LIB) $(ECO_KIT_FILES) $(METAL_CHANGE) eco/metal_eco.tcl \
  eco/eco_common.tcl constraints/func.sdc constraints/boundary.tcl flow/route.mk $(ECO_PLATFORM)/fill.json

# The platform's fill rules without met5, whose fill the change keeps
METAL_FILL_RULES = $(METAL_WORK)/fill_rules.json
METAL_FILL_LAYERS = met1 met2 met3 met4

$(METAL_WORK)/metal.sha256: FORCE $(METAL_INPUTS)
	$(call eco_stamp,$(METAL_INPUTS),threads=$(METAL_THREADS) reach=$(METAL_SPARE_REACH))

$(METAL_DB): $(METAL_WORK)/metal.sha256
	rm -f $(METAL_DB) $(METAL_DEF)
	mkdir -p $(METAL_WORK)/logs
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {key: layer for key, layer in rules["layers"].items() if layer["name"] in sys.argv[3:]}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' $(ECO_PLATFORM)/fill.json $(METAL_FILL_RULES) $(METAL_FILL_LAYERS)
	ECO_THREADS=$(METAL_THREADS) ECO_DIR=$(METAL_WORK) ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) \
	  ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_SRAM_LIB=$(abspath $(ECO_SRAM_LIB)) \
	  ROUTE_LAYER_ADJUSTMENTS='$(ECO_ROUTE_ADJUST)' ECO_START_DB=$(ECO_DB) \
	  ECO_CHANGE=$(abspath $(METAL_CHANGE)) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_FILL_RULES=$(METAL_FILL_RULES) ECO_SPARE_REACH=$(METAL_SPARE_REACH) ECO_HOLD_NAMES='$(ECO_HOLD_NAMES)' \
	  laypnr -threads $(METAL_THREADS) -exit eco/metal_eco.tcl > $(METAL_WORK)/logs/metal.log 2>&1 \
	  || { tail -n 30 $(METAL_WORK)/logs/metal.log; rm -f $(METAL_DB); exit 1; }
	tail -n 8 $(METAL_WORK)/navsari_dwp_metal_spares.txt

$(METAL_DEF): $(METAL_DB) ;

# Timing of both modes on the metal ECO's own extraction
metal-timing: $(METAL_WORK)/navsari_dwp_metal_timing.txt

$(METAL_WORK)/timing.sha256: FORCE $(METAL_DB) $(ECO_TIMING_INPUTS)
	$(call eco_stamp,$(METAL_DB) $(ECO_TIMING_INPUTS),threads=$(METAL_THREADS))

$(METAL_WORK)/navsari_dwp_metal_timing.txt: $(METAL_WORK)/timing.sha256
	rm -f $@
	for mode in func shift; do \
	  ECO_THREADS=$(METAL_THREADS) ECO_DIR=$(METAL_WORK) ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) \
	    ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_SRAM_LIB=$(abspath $(ECO_SRAM_LIB)) \
	    ECO_DB=$(METAL_DB) ECO_MODE=$$mode ECO_SDC=$(abspath constraints/$$mode.sdc) ECO_HOLD_NAMES='$(ECO_HOLD_NAMES)' \
	    laypnr -threads $(METAL_THREADS) -exit eco/eco_timing.tcl > $(METAL_WORK)/logs/timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(METAL_WORK)/logs/timing_$$mode.log; exit 1; }; \
	done
	cat $(METAL_WORK)/timing_func.txt $(METAL_WORK)/timing_shift.txt > $@
	cat $@

# GDS by the flow's merge, as for the kit-update database
metal-gds: $(METAL_GDS)

METAL_GDS_INPUTS = $(METAL_DEF) $(ECO_STREAM_TECH) $(ECO_SRAM_LEF) $(ECO_SRAM_GDS) flow/gds_top.py \
  $(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(METAL_WORK)/gds.sha256: FORCE $(METAL_GDS_INPUTS)
	$(call eco_stamp,$(METAL_GDS_INPUTS))

$(METAL_GDS): $(METAL_WORK)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(abspath $(ECO_STREAM_TECH)) --output $(METAL_WORK)/klayout.lyt \
	  --lef-files $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(abspath $(ECO_SRAM_LEF)) \
	  --reference-dir $(METAL_WORK) \
	  --map-files $(wildcard $(ECO_PLATFORM)/*map)
	klayout -zz -rd design_name=navsari_dwp -rd in_def=$(METAL_DEF) \
	  -rd in_files="$(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(METAL_WORK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_WORK)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(METAL_WORK)/logs/gds.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/gds_top.py $@ || { rm -f $@; exit 1; }

# Netlist of the metal ECO database
metal-netlist: $(METAL_NET)

$(METAL_WORK)/netlist.sha256: FORCE $(METAL_DB) tools/netlist.tcl
	$(call eco_stamp,$(METAL_DB) tools/netlist.tcl)

$(METAL_NET): $(METAL_WORK)/netlist.sha256
	LAYOUT_DB=$(METAL_DB) NETLIST=$@ laypnr -threads $(METAL_THREADS) -exit tools/netlist.tcl \
	  > $(METAL_WORK)/logs/netlist.log 2>&1 || { tail -n 20 $(METAL_WORK)/logs/netlist.log; rm -f $@; exit 1; }

$(METAL_DIR)/navsari_dwp_supply.toml: $(METAL_GDS) scripts/power_sources.py
	python3 scripts/power_sources.py --def $(METAL_DEF) --out $@

# -----------------------------------------------------------------------------
# Own checks: no cell changed, scan shift, and known outputs after each
# reset on the patched RTL and the metal ECO's netlist
# -----------------------------------------------------------------------------
check-metal: metal-db metal-netlist metal-src
	@status=0; \
	python3 scripts/check_eco.py --def $(METAL_DEF) --frozen-def $(ECO_DEF) \
	    --lef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_SRAM_LEF) \
	    --banned $(ECO_KIT_DIR)/banned_cells.txt --hold-names '$(ECO_HOLD_NAMES)' \
	    --metal-only --json $(METAL_WORK)/check_metal.json || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk check-scan CHECK_NETLIST=$(METAL_NET) \
	    CHECK_CHAINS=$(ECO_START_CHAINS) CHECKS_DIR=$(METAL_WORK)/checks || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk check-xreset CHECK_RTL_LIST=$(METAL_SRC)/rtl/files.f \
	    CHECK_XNETLIST=$(METAL_NET) CHECKS_DIR=$(METAL_WORK)/checks || status=1; \
	exit $$status

# The patched RTL's netlist against the patched RTL, and the metal ECO's
# netlist against the patched RTL
equiv-metal-synth: $(METAL_SYNTH) $(SYNTH_LIB)
	EQ_DIR=build/eq_metal_synth N_LANES=$(N_LANES) SRAM_LIB=$(SYNTH_LIB) FILE_LIST=$(METAL_SRC)/rtl/files.f \
	    tools/eqcheck/prove.sh $(METAL_SYNTH) $(METAL_DIR)/synth/stages

equiv-metal: $(METAL_NET) $(METAL_SYNTH) $(SYNTH_LIB)
	EQ_DIR=build/eq_metal N_LANES=$(N_LANES) SRAM_LIB=$(SYNTH_LIB) FILE_LIST=$(METAL_SRC)/rtl/files.f \
	    tools/eqcheck/prove.sh $(METAL_NET) $(METAL_DIR)/synth/stages

# The mapping must stop when a spare type runs out: a change that needs one
# flop more than the pool holds, with no distance bound, must fail with that
# error before any routing.
check-metal-exhaust: $(ECO_DB)
	@mkdir -p $(METAL_WORK)/exhaust
	@status=0; \
	ECO_THREADS=$(METAL_THREADS) ECO_DIR=$(METAL_WORK)/exhaust ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) \
	  ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_SRAM_LIB=$(abspath $(ECO_SRAM_LIB)) \
	  ROUTE_LAYER_ADJUSTMENTS='$(ECO_ROUTE_ADJUST)' ECO_START_DB=$(ECO_DB) \
	  ECO_CHANGE=$(abspath tests/cases/metal_eco/exhaust.tcl) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_FILL_RULES=$(METAL_FILL_RULES) ECO_SPARE_REACH=100000 ECO_HOLD_NAMES='$(ECO_HOLD_NAMES)' \
	  laypnr -threads $(METAL_THREADS) -exit eco/metal_eco.tcl > $(METAL_WORK)/exhaust/metal.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'ECO-0023.*no spare dfrtp_2 left' $(METAL_WORK)/exhaust/metal.log; then \
	  echo "PASS  spare exhaustion: $$(grep -o 'no spare dfrtp_2 left for [a-z_0-9]*' $(METAL_WORK)/exhaust/metal.log)"; \
	else echo "FAIL  spare exhaustion: exit $$status, no ECO-0023 error in $(METAL_WORK)/exhaust/metal.log"; exit 1; fi

# -----------------------------------------------------------------------------
# Sign-off of the metal ECO
# -----------------------------------------------------------------------------
METAL_SIGNOFF_CONFIG := signoff/navsari_dwp_metal.toml

signoff-metal: metal-eco $(METAL_DIR)/navsari_dwp_supply.toml
	status=0; \
	$(MAKE) --no-print-directory signoff-metal-run || status=1; \
	$(MAKE) --no-print-directory check-metal || status=1; \
	exit $$status

signoff-metal-run:
	signoff run $(METAL_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)
