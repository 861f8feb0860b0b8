# =============================================================================
# eco.mk                   Kit update and ECO stage with laypnr
# =============================================================================
#
# make -f tools/eco.mk eco ECO_START_DIR=build/pnr, or from a makefile that
# includes this one.

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

ECO_START_DIR    ?= build/pnr
ECO_DIR          ?= build/eco
ECO_KIT_DIR      ?= build/kit
ECO_THREADS      ?= 4

# Repair margins of the ECO. The ECO times the layout on its own extraction
# with the sign-off rules, so hold takes a smaller margin than the flow's
# 0.15 ns, which would pad ends that already meet hold.
ECO_SETUP_MARGIN ?= 0.10
ECO_HOLD_MARGIN  ?= 0.05

ECO_START_RESULTS = $(ECO_START_DIR)/results/sky130hd/navsari_dwp/base
ECO_START_DB      = $(ECO_START_RESULTS)/6_final.odb
ECO_START_DEF     = $(ECO_START_RESULTS)/6_final.def
ECO_START_CHAINS  = $(ECO_START_DIR)/reports/sky130hd/navsari_dwp/base/scan_chains.rpt
ECO_SRAM          = sky130_sram_2kbyte_1rw1r_32x512_8
ECO_SRAM_LIB      = $(ECO_START_DIR)/views/$(ECO_SRAM)_TT_1p8V_25C.lib
ECO_SRAM_LEF      = $(ECO_START_DIR)/views/$(ECO_SRAM).lef
ECO_SRAM_GDS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(ECO_SRAM).gds
ECO_STREAM_TECH   = $(ECO_START_DIR)/stream/sky130hd.lyt

ECO_PLATFORM      = $(FLOW_HOME)/platforms/sky130hd
ECO_LIB_DIR       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_RULES_DIR     = $(PDK_ROOT)/sky130A/libs.tech/openlane

ECO_KIT_FILES = $(addprefix $(ECO_KIT_DIR)/,sky130_fd_sc_hd.tlef setRC.tcl banned_cells.txt \
  rules.openrcx.sky130A.min.calibre rules.openrcx.sky130A.nom.calibre rules.openrcx.sky130A.max.calibre)

ECO_WORK   = $(abspath $(ECO_DIR))
ECO_DB     = $(ECO_WORK)/navsari_dwp_eco.odb
ECO_DEF    = $(ECO_WORK)/navsari_dwp_eco.def
ECO_GDS    = $(ECO_WORK)/navsari_dwp_eco.gds
ECO_NET    = $(ECO_WORK)/navsari_dwp_eco.v

# Settings that the flow's files hold, read from there
ECO_HOLD_NAMES   := $(shell sed -n 's/^export HOLD_CELL_NAMES *= *//p' flow/clock.mk)
ECO_ROUTE_ADJUST := $(shell sed -n 's/^export ROUTE_LAYER_ADJUSTMENTS *= *//p' flow/route.mk)

# Cells that the platform bars besides the banned list
ECO_DONT_USE ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Each stage reruns when the checksum of its inputs and settings changes, not
# when a file is only touched. The stamp is rewritten only on a new checksum.
define eco_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: kit-update eco eco-db eco-gds eco-netlist eco-timing check-eco FORCE
FORCE:

# -----------------------------------------------------------------------------
# Kit update
# -----------------------------------------------------------------------------
kit-update: $(ECO_KIT_DIR)/banned_cells.txt

ECO_KIT_INPUTS = eco/kit_update.py $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/setRC.tcl \
  $(wildcard $(ECO_RULES_DIR)/rules.openrcx.sky130A.*.calibre) \
  $(addprefix $(ECO_LIB_DIR)/sky130_fd_sc_hd__,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)

$(ECO_KIT_DIR)/inputs.sha256: FORCE $(ECO_KIT_INPUTS)
	$(call eco_stamp,$(ECO_KIT_INPUTS))

$(ECO_KIT_DIR)/banned_cells.txt: $(ECO_KIT_DIR)/inputs.sha256
	python3 eco/kit_update.py --out $(ECO_KIT_DIR) | tee $(ECO_KIT_DIR)/kit_update.log

$(filter-out %/banned_cells.txt,$(ECO_KIT_FILES)): $(ECO_KIT_DIR)/banned_cells.txt ;

# -----------------------------------------------------------------------------
# ECO database from the frozen routed database
# -----------------------------------------------------------------------------
eco: pnr-final eco-db eco-gds eco-netlist eco-timing

eco-db: $(ECO_DB)

ECO_INPUTS = $(ECO_START_DB) $(ECO_SRAM_LIB) $(ECO_KIT_FILES) eco/eco.tcl eco/eco_common.tcl \
  constraints/func.sdc constraints/boundary.tcl flow/clock.mk flow/route.mk

$(ECO_WORK)/eco.sha256: FORCE $(ECO_INPUTS)
	$(call eco_stamp,$(ECO_INPUTS),threads=$(ECO_THREADS) setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) \
	  dont_use="$(ECO_DONT_USE)")

ECO_RUN = ECO_THREADS=$(ECO_THREADS) ECO_DIR=$(ECO_WORK) ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) \
  ECO_LIB_DIR=$(ECO_LIB_DIR) ECO_SRAM_LIB=$(abspath $(ECO_SRAM_LIB)) \
  ECO_HOLD_NAMES='$(ECO_HOLD_NAMES)' ROUTE_LAYER_ADJUSTMENTS='$(ECO_ROUTE_ADJUST)'

$(ECO_DB): $(ECO_WORK)/eco.sha256
	rm -f $(ECO_DB) $(ECO_DEF)
	mkdir -p $(ECO_WORK)/logs
	$(ECO_RUN) ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_SDC=$(abspath constraints/func.sdc) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DONT_USE='$(ECO_DONT_USE)' ECO_DELAY_REPLACEMENT=sky130_fd_sc_hd__buf_2 \
	  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' ECO_FILL_RULES=$(ECO_PLATFORM)/fill.json \
	  laypnr -threads $(ECO_THREADS) -exit eco/eco.tcl > $(ECO_WORK)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_WORK)/logs/eco.log; rm -f $(ECO_DB); exit 1; }
	tail -n 25 $(ECO_WORK)/navsari_dwp_eco_report.txt

$(ECO_DEF): $(ECO_DB) ;

# Timing of both modes on the ECO's own extraction
eco-timing: $(ECO_WORK)/navsari_dwp_eco_timing.txt

ECO_TIMING_INPUTS = $(ECO_DB) eco/eco_timing.tcl eco/eco_common.tcl constraints/func.sdc constraints/shift.sdc \
  constraints/boundary.tcl

$(ECO_WORK)/timing.sha256: FORCE $(ECO_TIMING_INPUTS)
	$(call eco_stamp,$(ECO_TIMING_INPUTS),threads=$(ECO_THREADS))

$(ECO_WORK)/navsari_dwp_eco_timing.txt: $(ECO_WORK)/timing.sha256
	rm -f $@
	for mode in func shift; do \
	  $(ECO_RUN) ECO_DB=$(ECO_DB) ECO_MODE=$$mode ECO_SDC=$(abspath constraints/$$mode.sdc) \
	    laypnr -threads $(ECO_THREADS) -exit eco/eco_timing.tcl > $(ECO_WORK)/logs/timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(ECO_WORK)/logs/timing_$$mode.log; exit 1; }; \
	done
	cat $(ECO_WORK)/timing_func.txt $(ECO_WORK)/timing_shift.txt > $@
	cat $@

# -----------------------------------------------------------------------------
# GDS: the flow's merge of the DEF with the cells' and the SRAM's GDS
# -----------------------------------------------------------------------------
eco-gds: $(ECO_GDS)

ECO_GDS_INPUTS = $(ECO_DEF) $(ECO_STREAM_TECH) $(ECO_SRAM_LEF) $(ECO_SRAM_GDS) flow/gds_top.py \
  $(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
  $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

$(ECO_WORK)/gds.sha256: FORCE $(ECO_GDS_INPUTS)
	$(call eco_stamp,$(ECO_GDS_INPUTS))

# The technology's LEF paths count from the DEF's folder.
$(ECO_GDS): $(ECO_WORK)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(abspath $(ECO_STREAM_TECH)) --output $(ECO_WORK)/klayout.lyt \
	  --lef-files $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(abspath $(ECO_SRAM_LEF)) \
	  --reference-dir $(ECO_WORK) \
	  --map-files $(wildcard $(ECO_PLATFORM)/*map)
	klayout -zz -rd design_name=navsari_dwp -rd in_def=$(ECO_DEF) \
	  -rd in_files="$(wildcard $(ECO_PLATFORM)/gds/*.gds) $(ECO_SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_WORK)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_WORK)/logs/gds.log; rm -f $@; exit 1; }
	$(PYTHON_EXE) flow/gds_top.py $@ || { rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Netlist of the ECO database
# -----------------------------------------------------------------------------
eco-netlist: $(ECO_NET)

$(ECO_WORK)/netlist.sha256: FORCE $(ECO_DB) tools/netlist.tcl
	$(call eco_stamp,$(ECO_DB) tools/netlist.tcl)

$(ECO_NET): $(ECO_WORK)/netlist.sha256
	LAYOUT_DB=$(ECO_DB) NETLIST=$@ laypnr -threads $(ECO_THREADS) -exit tools/netlist.tcl \
	  > $(ECO_WORK)/logs/netlist.log 2>&1 || { tail -n 20 $(ECO_WORK)/logs/netlist.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Own checks of the ECO database, and scan shift on its netlist
# -----------------------------------------------------------------------------
check-eco: eco-db eco-netlist
	@status=0; \
	python3 scripts/check_eco.py --def $(ECO_DEF) --frozen-def $(ECO_START_DEF) \
	    --lef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --lef $(ECO_SRAM_LEF) \
	    --banned $(ECO_KIT_DIR)/banned_cells.txt --hold-names '$(ECO_HOLD_NAMES)' \
	    --json $(ECO_WORK)/check_eco.json || status=1; \
	$(MAKE) --no-print-directory -f tools/checks.mk check-scan CHECK_NETLIST=$(ECO_NET) \
	    CHECK_CHAINS=$(ECO_START_CHAINS) CHECKS_DIR=$(ECO_WORK)/checks || status=1; \
	exit $$status
