# =============================================================================
# synth.mk                 Synthesis and equivalence targets
# =============================================================================

SYNTH_DIR   ?= build/synth
EQ_DIR      ?= build/eq
N_LANES     ?= 3
LANE_SWEEP  ?= 3 4 5

SYNTH_FILES := $(shell cat rtl/files.f)
SYNTH_SDC   := constraints/func.sdc constraints/boundary.tcl
SYNTH_SRAM  := sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYNTH_LIB   := $(SYNTH_DIR)/macro/$(SYNTH_SRAM)_TT_1p8V_25C.lib

.PHONY: synth synth-lanes equiv

# -----------------------------------------------------------------------------
# Macro view with the address and mask pins held to 0.5 ns
# -----------------------------------------------------------------------------

SYNTH_STAMP_VIEWS  := $(SYNTH_DIR)/stamps/views.sha
SYNTH_STAMP_INPUTS := $(SYNTH_DIR)/stamps/inputs.sha
$(eval $(call stamp_rule,$(SYNTH_STAMP_VIEWS),flow/macro_views.py))
$(eval $(call stamp_rule,$(SYNTH_STAMP_INPUTS),tools/synth.tcl $(SYNTH_FILES) rtl/files.f $(SYNTH_SDC)))

$(SYNTH_LIB): $(SYNTH_STAMP_VIEWS)
	python3 flow/macro_views.py --out $(@D) \
	    --lef $(SYNTH_VIEWS)/lef/$(SYNTH_SRAM).lef \
	    --lib $(SYNTH_VIEWS)/lib/$(SYNTH_SRAM)_TT_1p8V_25C.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/navsari_dwp.v

$(SYNTH_DIR)/navsari_dwp.v: $(SYNTH_STAMP_INPUTS) $(SYNTH_LIB)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(N_LANES) $(SYNTH_LIB) \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SYNTH_DIR)/synth.log

# Cell count and area at every legal lane count, each in a folder of its own.
synth-lanes: $(SYNTH_LIB)
	@for lanes in $(LANE_SWEEP); do \
	    out=$(SYNTH_DIR)/lanes_$$lanes; \
	    rm -rf $$out; mkdir -p $$out; \
	    gatesyn tools/synth.tcl $$out $$lanes $(SYNTH_LIB) > $$out/synth.log 2>&1 \
	        || { tail -n 40 $$out/synth.log; exit 1; }; \
	done
	@printf '%-8s %10s %10s %14s\n' N_LANES cells registers area_um2
	@for lanes in $(LANE_SWEEP); do \
	    log=$(SYNTH_DIR)/lanes_$$lanes/synth.log; \
	    printf '%-8s %10s %10s %14s\n' $$lanes \
	        "$$(awk '$$1 == "cells" {print $$2}' $$log)" \
	        "$$(awk '$$1 == "registers" {print $$2}' $$log)" \
	        "$$(awk '$$1 == "area" {print $$2}' $$log)"; \
	done

# -----------------------------------------------------------------------------
# Equivalence with the RTL
# -----------------------------------------------------------------------------

EQ_NETLIST  ?= $(SYNTH_DIR)/navsari_dwp.v
EQ_STAGES   ?= $(SYNTH_DIR)/stages

equiv: $(EQ_NETLIST) $(SYNTH_LIB)
	EQ_DIR=$(EQ_DIR) N_LANES=$(N_LANES) SRAM_LIB=$(SYNTH_LIB) \
	    tools/eqcheck/prove.sh $(EQ_NETLIST) $(EQ_STAGES)
