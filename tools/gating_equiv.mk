# =============================================================================
# gating_equiv.mk          Clock gates proved equal to the release RTL
# =============================================================================
#
# The Makefile does not include this file, because the RTL of release 1.4
# differs in function from that of release 1.0.1. The proof runs from a
# checkout of commit 3aea6db (release 1.3), with make equiv-gating, or
# make -f tools/gating_equiv.mk equiv-gating

SHELL             := /bin/bash
.SHELLFLAGS       := -eo pipefail -c
export PDK_ROOT   ?= /opt/pdk

GATING_DIR        ?= build/equiv_gating
GATING_REFERENCE  ?= 41b058b
GATING_BUDGET_S   ?= 1800
GATING_TIMEOUT_S  ?= 2400

# Each gated module against its release RTL, with scan_en held at 0, every
# register paired with its own and the clock gates taken as the enables of
# the registers behind them. A job is a module and the clocks of its
# registers. The staging banks and the top changed only by the scan_en
# wiring; the top also proves every unit again in place.
GATING_JOBS       ?= dwp_cell_ingress:clk \
                     dwp_drain:clk \
                     dwp_regs:clk_reg,clk_core \
                     dwp_ring_bank:clk \
                     dwp_slot_cam:clk \
                     dwp_staging:clk \
                     navsari_dwp:clk_core,clk_pix,clk_reg

# dwp_sram_512x32 is left out. Its gates clock the macro's ports only in the
# cycles that select them, and no register stands behind them: the macro is a
# black box, compared at its pins, where a gated and an ungated clock differ.
# Every job keeps the wrapper's release body on both sides, so the modules
# that hold it are compared around it.
GATING_RELEASE    := dwp_sram_512x32

GATING_SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8
GATING_VIEWS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
GATING_SRAM_LIB   := $(GATING_DIR)/macro/$(GATING_SRAM)_TT_1p8V_25C.lib

.PHONY: equiv-gating

# Every job runs; the target fails unless each one exits 0.
equiv-gating:
	mkdir -p $(GATING_DIR)
	python3 flow/macro_views.py --out $(GATING_DIR)/macro \
	    --lef $(GATING_VIEWS)/lef/$(GATING_SRAM).lef \
	    --lib $(GATING_VIEWS)/lib/$(GATING_SRAM)_TT_1p8V_25C.lib
	@failed=""; \
	for job in $(GATING_JOBS); do \
	    module=$${job%%:*}; clocks=$${job#*:}; status=0; \
	    GATING_DIR=$(GATING_DIR) GATING_REFERENCE=$(GATING_REFERENCE) \
	    GATING_RELEASE_MODULES="$(GATING_RELEASE)" GATING_BUDGET_S=$(GATING_BUDGET_S) \
	    SRAM_LIB=$(GATING_SRAM_LIB) \
	        timeout $(GATING_TIMEOUT_S) tools/eqcheck/gating.sh $$module $${clocks//,/ } \
	        || status=$$?; \
	    [[ $$status == 0 ]] || failed="$$failed $$module:$$status"; \
	done; \
	if [[ -n $$failed ]]; then \
	    echo "equiv-gating: failed (module:exit):$$failed"; exit 1; \
	fi; \
	echo "equiv-gating: $(words $(GATING_JOBS)) modules equal to $(GATING_REFERENCE)"
