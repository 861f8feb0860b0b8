# =============================================================================
# rev3.mk                  Revision 3 sources and the second metal ECO
# =============================================================================

# The Makefile does not include this file, because its patches apply only to
# the RTL of release 1.3. M2 is built and signed off from a checkout of
# commit 3aea6db.

REV3_DIR     ?= build/rev3
REV3_THREADS ?= 4

# Revision 3 is written over revision 2, so its patches apply after those of
# eco/rev2/. A trial gate change and its patches can be given on the command
# line instead of those in eco/rev3/.
REV3_OWN_PATCHES  ?= $(sort $(wildcard eco/rev3/*.patch))
REV3_PATCHES       = $(METAL_PATCHES) $(REV3_OWN_PATCHES)
REV3_CHANGE       ?= eco/rev3/change.tcl
REV3_SPARE_REACH  ?= $(METAL_SPARE_REACH)
REV3_EXHAUST_CHANGE ?= tests/cases/metal_eco/exhaust_rev3.tcl

REV3_WORK  = $(abspath $(REV3_DIR))
REV3_SRC   = $(REV3_DIR)/src
REV3_NAME  = navsari_dwp_rev3
REV3_DB    = $(REV3_WORK)/$(REV3_NAME).odb
REV3_DEF   = $(REV3_WORK)/$(REV3_NAME).def
REV3_GDS   = $(REV3_WORK)/$(REV3_NAME).gds
REV3_NET   = $(REV3_WORK)/$(REV3_NAME).v
REV3_SPARES = $(REV3_WORK)/$(REV3_NAME)_spares.txt
REV3_SYNTH = $(REV3_DIR)/synth/navsari_dwp.v

.PHONY: rev3-src rev3-model rev3-function rev3-synth rev3-eco rev3-db rev3-gds rev3-netlist rev3-timing \
  check-rev3 check-rev3-exhaust equiv-rev3-synth equiv-rev3 signoff-rev3 signoff-rev3-run

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------
$(REV3_WORK)/src.sha256: FORCE $(METAL_SOURCES) $(REV3_PATCHES) scripts/metal_sources.py
	$(call eco_stamp,$(METAL_SOURCES) $(REV3_PATCHES) scripts/metal_sources.py)

rev3-src: $(REV3_SRC)/design.json

# Without its RTL patch the copy would be revision 2 under another name.
$(REV3_SRC)/design.json: $(REV3_WORK)/src.sha256
	$(if $(filter %/rtl.patch,$(REV3_OWN_PATCHES)),,$(error no revision 3 RTL patch among "$(REV3_OWN_PATCHES)"))
	python3 scripts/metal_sources.py --out $(REV3_SRC) $(addprefix --patch ,$(REV3_PATCHES)) $(METAL_SOURCES)

rev3-model: rev3-src
	python3 -m pytest -q $(REV3_SRC)/tests/test_model.py

# Function checks of the patched RTL with the patched bench. The
# configuration reads the kit update's rules.
REV3_SIGNOFF_CONFIG := signoff/navsari_dwp_rev3.toml
REV3_SIGNOFF_VARS    = $(if $(filter-out build/rev3,$(REV3_DIR)),-D rev3=$(REV3_DIR))

rev3-function: rev3-model kit-update
	signoff run $(REV3_SIGNOFF_CONFIG) $(REV3_SIGNOFF_VARS) --only design,bench,coverage,mutants \
	    --out $(REV3_DIR)/function -j 8

# -----------------------------------------------------------------------------
# Synthesis of the revision 3 RTL, the reference of the equivalence checks
# -----------------------------------------------------------------------------
rev3-synth: $(REV3_SYNTH)

$(REV3_WORK)/synth.sha256: FORCE $(REV3_SRC)/design.json tools/synth.tcl $(SYNTH_SDC)
	$(call eco_stamp,$(REV3_WORK)/src.sha256 tools/synth.tcl $(SYNTH_SDC))

$(REV3_SYNTH): $(REV3_WORK)/synth.sha256 $(SYNTH_LIB)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $(@D) $(N_LANES) $(SYNTH_LIB) $(REV3_SRC)/rtl/files.f \
	    > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; rm -f $@; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# -----------------------------------------------------------------------------
# Metal-only ECO on M1's database
# -----------------------------------------------------------------------------
rev3-eco: rev3-db rev3-gds rev3-netlist rev3-timing rev3-synth

rev3-db: $(REV3_DB)

# M1's fill rules below met5 and spare list, which its rule writes
$(METAL_FILL_RULES) $(METAL_WORK)/navsari_dwp_metal_spares.txt: $(METAL_DB) ;

REV3_INPUTS = $(METAL_DB) $(METAL_FILL_RULES) $(ECO_SRAM_LIB) $(ECO_KIT_FILES) $(REV3_CHANGE) \
  eco/metal_eco.tcl eco/eco_common.tcl constraints/func.sdc constraints/boundary.tcl flow/route.mk

$(REV3_WORK)/rev3.sha256: FORCE $(REV3_INPUTS)
	$(call eco_stamp,$(REV3_INPUTS),threads=$(REV3_THREADS) reach=$(REV3_SPARE_REACH))

REV3_RUN = ECO_THREADS=$(REV3_THREADS) ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) \
  ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_SRAM_LIB=$(abspath $(ECO_SRAM_LIB)) ECO_HOLD_NAMES='$(ECO_HOLD_NAMES)'

$(REV3_DB): $(REV3_WORK)/rev3.sha256
	rm -f $(REV3_DB) $(REV3_DEF)
	mkdir -p $(REV3_WORK)/logs
	$(REV3_RUN) ECO_DIR=$(REV3_WORK) ECO_NAME=$(REV3_NAME) ECO_START_DB=$(METAL_DB) \
	  ROUTE_LAYER_ADJUSTMENTS='$(ECO_ROUTE_ADJUST)' ECO_CHANGE=$(abspath $(REV3_CHANGE)) \
	  ECO_SDC=$(abspath constraints/func.sdc) ECO_FILL_RULES=$(METAL_FILL_RULES) \
	  ECO_SPARE_REACH=$(REV3_SPARE_REACH) ECO_BRIDGE_ANTENNAS=1 \
	  laypnr -threads $(REV3_THREADS) -exit eco/metal_eco.tcl > $(REV3_WORK)/logs/rev3.log 2>&1 \
	  || { tail -n 30 $(REV3_WORK)/logs/rev3.log; rm -f $(REV3_DB); exit 1; }
	grep -h 'ECO-0033' $(REV3_WORK)/logs/rev3.log
	tail -n 8 $(REV3_SPARES)

$(REV3_DEF) $(REV3_SPARES): $(REV3_DB) ;

# Timing of both modes on the ECO's own extraction
rev3-timing: $(REV3_WORK)/$(REV3_NAME)_timing.txt

$(REV3_WORK)/timing.sha256: FORCE $(REV3_DB) $(ECO_TIMING_INPUTS)
	$(call eco_stamp,$(REV3_DB) $(ECO_TIMING_INPUTS),threads=$(REV3_THREADS))

$(REV3_WORK)/$(REV3_NAME)_timing.txt: $(REV3_WORK)/timing.sha256
	rm -f $@
	for mode in func shift; do \
	  $(REV3_RUN) ECO_DIR=$(REV3_WORK) ECO_DB=$(REV3_DB) ECO_MODE=$$mode ECO_SDC=$(abspath constraints/$$mode.sdc) \
	    laypnr -threads $(REV3_THREADS) -exit eco/eco_timing.tcl > $(REV3_WORK)/logs/timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(REV3_WORK)/logs/timing_$$mode.log; exit 1; }; \
	done
	cat $(REV3_WORK)/timing_func.txt $(REV3_WORK)/timing_shift.txt > $@
	cat $@

# GDS by the flow's merge, as for M1
rev3-gds: $(REV3_GDS)

REV3_GDS_INPUTS = $(REV3_DEF) $(ECO_STREAM_TECH) $(ECO_SRAM_LEF) $(ECO_SRAM_GDS) flow/gds_top.py \
  $(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(REV3_WORK)/gds.sha256: FORCE $(REV3_GDS_INPUTS)
	$(call eco_stamp,$(REV3_GDS_INPUTS))

$(REV3_GDS): $(REV3_WORK)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(abspath $(ECO_STREAM_TECH)) --output $(REV3_WORK)/klayout.lyt \
	  --lef-files $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(abspath $(ECO_SRAM_LEF)) \
	  --reference-dir $(REV3_WORK) \
	  --map-files $(wildcard $(ECO_PLATFORM)/*map)
	klayout -zz -rd design_name=navsari_dwp -rd in_def=$(REV3_DEF) \
	  -rd in_files="$(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REV3_WORK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REV3_WORK)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(REV3_WORK)/logs/gds.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/gds_top.py $@ || { rm -f $@; exit 1; }

# Netlist of the database
rev3-netlist: $(REV3_NET)

$(REV3_WORK)/netlist.sha256: FORCE $(REV3_DB) tools/netlist.tcl
	$(call eco_stamp,$(REV3_DB) tools/netlist.tcl)

$(REV3_NET): $(REV3_WORK)/netlist.sha256
	LAYOUT_DB=$(REV3_DB) NETLIST=$@ laypnr -threads $(REV3_THREADS) -exit tools/netlist.tcl \
	  > $(REV3_WORK)/logs/netlist.log 2>&1 || { tail -n 20 $(REV3_WORK)/logs/netlist.log; rm -f $@; exit 1; }

$(REV3_DIR)/navsari_dwp_supply.toml: $(REV3_GDS) scripts/power_sources.py
	python3 scripts/power_sources.py --def $(REV3_DEF) --out $@

# -----------------------------------------------------------------------------
# Own checks: no cell changed against M1, the spare pool after each ECO,
# scan shift, and known outputs after each reset on the revision 3 RTL and
# M2's netlist
# -----------------------------------------------------------------------------
check-rev3: metal-db rev3-db rev3-netlist rev3-src
	@status=0; \
	python3 scripts/check_eco.py --def $(REV3_DEF) --frozen-def $(METAL_DEF) \
	    --lef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_SRAM_LEF) \
	    --banned $(ECO_KIT_DIR)/banned_cells.txt --hold-names '$(ECO_HOLD_NAMES)' \
	    --metal-only --json $(REV3_WORK)/check_rev3.json || status=1; \
	python3 scripts/spare_pool.py --start $(ECO_DEF) \
	    --step M1 $(METAL_DEF) $(METAL_WORK)/navsari_dwp_metal_spares.txt \
	    --step M2 $(REV3_DEF) $(REV3_SPARES) \
	    --lef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --json $(REV3_WORK)/spare_pool.json || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk check-scan CHECK_NETLIST=$(REV3_NET) \
	    CHECK_CHAINS=$(ECO_START_CHAINS) CHECKS_DIR=$(REV3_WORK)/checks || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk check-xreset CHECK_RTL_LIST=$(REV3_SRC)/rtl/files.f \
	    CHECK_XNETLIST=$(REV3_NET) CHECKS_DIR=$(REV3_WORK)/checks || status=1; \
	exit $$status

# The mapping on M1's database must stop when a spare type runs out: a
# change that needs one reset flop more than M1 left free, with no distance
# bound, must fail with that error. Only the mapping runs.
check-rev3-exhaust: $(METAL_DB) $(METAL_FILL_RULES)
	@mkdir -p $(REV3_WORK)/exhaust
	@status=0; log=$(REV3_WORK)/exhaust/metal.log; \
	$(REV3_RUN) ECO_DIR=$(REV3_WORK)/exhaust ECO_START_DB=$(METAL_DB) \
	  ROUTE_LAYER_ADJUSTMENTS='$(ECO_ROUTE_ADJUST)' ECO_CHANGE=$(abspath $(REV3_EXHAUST_CHANGE)) \
	  ECO_SDC=$(abspath constraints/func.sdc) ECO_FILL_RULES=$(METAL_FILL_RULES) \
	  ECO_SPARE_REACH=100000 ECO_MAP_ONLY=1 \
	  laypnr -threads $(REV3_THREADS) -exit eco/metal_eco.tcl > $$log 2>&1 || status=$$?; \
	grep -h -o 'free spares by cell: .*' $$log || true; \
	if [ $$status -ne 0 ] && grep -q 'ECO-0023.*no spare dfrtp_2 left' $$log; then \
	  echo "PASS  spare exhaustion on M1: $$(grep -o 'no spare dfrtp_2 left for [a-z_0-9]*' $$log)"; \
	else echo "FAIL  spare exhaustion on M1: exit $$status, no ECO-0023 error in $$log"; exit 1; fi

# The revision 3 netlist against the revision 3 RTL, and M2's netlist
# against the revision 3 RTL
equiv-rev3-synth: $(REV3_SYNTH) $(SYNTH_LIB)
	EQ_DIR=$(REV3_DIR)/eq_synth N_LANES=$(N_LANES) SRAM_LIB=$(SYNTH_LIB) FILE_LIST=$(REV3_SRC)/rtl/files.f \
	    tools/eqcheck/prove.sh $(REV3_SYNTH) $(REV3_DIR)/synth/stages

equiv-rev3: $(REV3_NET) $(REV3_SYNTH) $(SYNTH_LIB)
	EQ_DIR=$(REV3_DIR)/eq N_LANES=$(N_LANES) SRAM_LIB=$(SYNTH_LIB) FILE_LIST=$(REV3_SRC)/rtl/files.f \
	    tools/eqcheck/prove.sh $(REV3_NET) $(REV3_DIR)/synth/stages

# -----------------------------------------------------------------------------
# Sign-off of M2
# -----------------------------------------------------------------------------
signoff-rev3: rev3-eco $(REV3_DIR)/navsari_dwp_supply.toml
	status=0; \
	$(MAKE) --no-print-directory signoff-rev3-run || status=1; \
	$(MAKE) --no-print-directory check-rev3 || status=1; \
	exit $$status

signoff-rev3-run:
	signoff run $(REV3_SIGNOFF_CONFIG) $(REV3_SIGNOFF_VARS) -j 8 $(SIGNOFF_ARGS)
