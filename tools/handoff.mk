# =============================================================================
# handoff.mk               Hand-off views of the routed block with laypnr
# =============================================================================

HANDOFF_DIR        ?= build/handoff
HANDOFF_THREADS    ?= 4

# Layouts, each given by the stem of its DEF and GDS
HANDOFF_FROZEN     ?= build/pnr/results/sky130hd/navsari_dwp/base/6_final
HANDOFF_ECO        ?= build/eco/navsari_dwp_eco

# Technology LEF, extraction rules and layer RC settings of each layout. The
# ECO takes all three from the kit update.
HANDOFF_PLATFORM   := $(FLOW_HOME)/platforms/sky130hd
HANDOFF_FROZEN_TECH_LEF ?= $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd.tlef
HANDOFF_FROZEN_RULES    ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_FROZEN_SET_RC   ?= $(HANDOFF_PLATFORM)/setRC.tcl
HANDOFF_ECO_KIT         ?= build/kit
HANDOFF_ECO_TECH_LEF    ?= $(HANDOFF_ECO_KIT)/sky130_fd_sc_hd.tlef
HANDOFF_ECO_RULES       ?= $(HANDOFF_ECO_KIT)
HANDOFF_ECO_SET_RC      ?= $(HANDOFF_ECO_KIT)/setRC.tcl

# Run-time views of the SRAM that the layout was built with
HANDOFF_SRAM_VIEWS ?= build/pnr/views

HANDOFF_CHECK_NAMES ?= frozen eco

HANDOFF_SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF_CELL_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES      := func shift
HANDOFF_MODEL_MODE ?= func

# Extraction rules of each corner
HANDOFF_RC_ss_100C_1v60 := max
HANDOFF_RC_tt_025C_1v80 := nom
HANDOFF_RC_ff_n40C_1v95 := min

.PHONY: handoff handoff-frozen handoff-eco handoff-views handoff-check

# -----------------------------------------------------------------------------
# Both layouts
# -----------------------------------------------------------------------------

# Each layout is another call of the same rules, with its own folder.
handoff: handoff-frozen handoff-eco

handoff-frozen: pnr-final
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=frozen \
	  HANDOFF_LAYOUT=$(HANDOFF_FROZEN) HANDOFF_TECH_LEF=$(HANDOFF_FROZEN_TECH_LEF) \
	  HANDOFF_RULES=$(HANDOFF_FROZEN_RULES) HANDOFF_SET_RC=$(HANDOFF_FROZEN_SET_RC)

handoff-eco: eco
	$(MAKE) --no-print-directory handoff-views HANDOFF_NAME=eco \
	  HANDOFF_LAYOUT=$(HANDOFF_ECO) HANDOFF_TECH_LEF=$(HANDOFF_ECO_TECH_LEF) \
	  HANDOFF_RULES=$(HANDOFF_ECO_RULES) HANDOFF_SET_RC=$(HANDOFF_ECO_SET_RC)

# The abstract of each folder is checked against the DEF and technology LEF
# of its layout.
HANDOFF_CHECK_LAYOUT_frozen   ?= $(HANDOFF_FROZEN)
HANDOFF_CHECK_LAYOUT_eco      ?= $(HANDOFF_ECO)
HANDOFF_CHECK_TECH_LEF_frozen ?= $(HANDOFF_FROZEN_TECH_LEF)
HANDOFF_CHECK_TECH_LEF_eco    ?= $(HANDOFF_ECO_TECH_LEF)

handoff-check: handoff
	python3 scripts/check_handoff.py \
	  $(foreach name,$(HANDOFF_CHECK_NAMES),--views $(HANDOFF_DIR)/$(name) \
	    --def $(HANDOFF_CHECK_LAYOUT_$(name)).def --tech-lef $(HANDOFF_CHECK_TECH_LEF_$(name))) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# -----------------------------------------------------------------------------
# One model arc against flat timing of the frozen layout
# -----------------------------------------------------------------------------
# From a rising edge at clk_core to tile_tdata[0] with a 20 fF load, at one
# corner: flat with the model constraints (edge of 0 ns transition), flat
# with the written constraints and their driving cell, and through the model
# alone (integration notes, Timing Models). Each in a session of its own;
# the rows go to the log and the screen.
HANDOFF_COMPARE_CORNER ?= ff_n40C_1v95
HC_DIR   = $(HANDOFF_DIR)/frozen
HC_WORK  = $(HC_DIR)/work
HC_RUN   = COMPARE_CLOCK=clk_core COMPARE_OUTPUT='tile_tdata[0]' COMPARE_LOAD=0.020 \
  COMPARE_WORK=$(HC_WORK) COMPARE_LIBERTY=$(HC_DIR)/navsari_dwp_$(HANDOFF_COMPARE_CORNER).lib \
  COMPARE_LEFS="$(HANDOFF_FROZEN_TECH_LEF) $(HC_DIR)/navsari_dwp.lef" \
  HANDOFF_DEF=$(HANDOFF_FROZEN).def HANDOFF_CELL_LIB_DIR=$(HANDOFF_CELL_LIBS) \
  HANDOFF_LEFS="$(HANDOFF_FROZEN_TECH_LEF) $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
    $(HANDOFF_SRAM_VIEWS)/$(HANDOFF_SRAM).lef" \
  HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_VIEWS)/$(HANDOFF_SRAM)_TT_1p8V_25C.lib \
  HANDOFF_CORNERS=$(HANDOFF_COMPARE_CORNER) HANDOFF_SPEFS=$(HC_DIR)/navsari_dwp_$(HANDOFF_COMPARE_CORNER).spef

.PHONY: handoff-compare
handoff-compare: handoff-frozen
	@rm -f $(HC_WORK)/compare.log
	@for part in model-sdc written-sdc model; do \
	  case $$part in \
	    model-sdc)   extra="COMPARE_PART=flat HANDOFF_MODEL_SDC=$(HC_WORK)/model_$(HANDOFF_COMPARE_CORNER).sdc" ;; \
	    written-sdc) extra="COMPARE_PART=flat HANDOFF_MODEL_SDC=$(HC_DIR)/navsari_dwp_func.sdc COMPARE_DRIVER=1" ;; \
	    model)       extra="COMPARE_PART=model" ;; \
	  esac; \
	  echo "-- $$part" >> $(HC_WORK)/compare.log; \
	  env $(HC_RUN) $$extra laypnr -threads $(HANDOFF_THREADS) -exit flow/handoff/model_compare.tcl \
	    >> $(HC_WORK)/compare.log 2>&1 || { tail -n 20 $(HC_WORK)/compare.log; exit 1; }; \
	done; \
	grep -E '^(-- |compare )' $(HC_WORK)/compare.log

# -----------------------------------------------------------------------------
# Views of one layout (HANDOFF_NAME, HANDOFF_LAYOUT, HANDOFF_TECH_LEF,
# HANDOFF_RULES and HANDOFF_SET_RC are given by the calls above)
# -----------------------------------------------------------------------------

ifdef HANDOFF_NAME

H_OUT     := $(HANDOFF_DIR)/$(HANDOFF_NAME)
H_WORK    := $(H_OUT)/work
H_DEF     := $(HANDOFF_LAYOUT).def
H_GDS     := $(HANDOFF_LAYOUT).gds
H_LEFS    := $(HANDOFF_TECH_LEF) $(HANDOFF_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
             $(HANDOFF_SRAM_VIEWS)/$(HANDOFF_SRAM).lef
H_SRAM_LIB := $(HANDOFF_SRAM_VIEWS)/$(HANDOFF_SRAM)_TT_1p8V_25C.lib
H_LAYOUT_INPUTS := $(H_DEF) $(H_LEFS) $(H_SRAM_LIB) flow/handoff/read_layout.tcl

H_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(H_OUT)/navsari_dwp_$(corner).spef)
H_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(H_OUT)/navsari_dwp_$(corner).lib)
H_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(H_OUT)/navsari_dwp_$(mode).sdc)
H_VIEWS   := $(H_OUT)/navsari_dwp.gds $(H_OUT)/navsari_dwp.lef $(H_OUT)/navsari_dwp.v \
             $(H_OUT)/navsari_dwp_pg.v $(H_SPEFS) $(H_LIBS) $(H_SDCS)

H_RULES    = $(HANDOFF_RULES)/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre
H_CELL_LIB = $(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib

# Each session reads the layout with the libraries of the corners it names.
H_SESSION = HANDOFF_DEF=$(H_DEF) HANDOFF_LEFS="$(H_LEFS)" \
  HANDOFF_CELL_LIB_DIR=$(HANDOFF_CELL_LIBS) HANDOFF_SRAM_LIB=$(H_SRAM_LIB)
H_LAYPNR  = laypnr -threads $(HANDOFF_THREADS) -exit

# $(call H_RUN,SCRIPT,LOG,OUTPUTS): a session, its outputs removed if it fails
define H_RUN
$(H_LAYPNR) flow/handoff/$(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); rm -f $(3); echo "session failed, see $(2)"; exit 1; }
endef

# $(call H_STAMP,STAMP,FILES,WORDS): the SHA-256 sums of the inputs and the
# words of the step. The stamp is rewritten only when that content changes,
# so that a step reruns on new content and never on a new date alone.
define H_STAMP
mkdir -p $(dir $(1)); \
{ sha256sum $(2); echo '$(3)'; laypnr --version 2>&1 | head -n 1; } > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: handoff-views handoff-stamps-force
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(H_WORK)/navsari_dwp_$(corner).spef.sha256 \
  $(H_WORK)/navsari_dwp_$(corner).lib.sha256) $(foreach mode,$(HANDOFF_MODES),$(H_WORK)/navsari_dwp_$(mode).sdc.sha256)
handoff-stamps-force:

handoff-views: $(H_VIEWS)
	@echo "handoff: $(HANDOFF_NAME) views in $(H_OUT)"

# GDS
$(H_WORK)/gds.sha256: $(H_GDS) handoff-stamps-force
	@$(call H_STAMP,$@,$(H_GDS),gds)

$(H_OUT)/navsari_dwp.gds: $(H_WORK)/gds.sha256
	cp $(H_GDS) $@

# Parasitics, one session a corner
$(H_WORK)/navsari_dwp_%.spef.sha256: $(H_LAYOUT_INPUTS) flow/handoff/extract.tcl $(HANDOFF_SET_RC) handoff-stamps-force
	@$(call H_STAMP,$@,$(H_LAYOUT_INPUTS) flow/handoff/extract.tcl $(call H_CELL_LIB,$*) \
	  $(call H_RULES,$*) $(HANDOFF_SET_RC),spef $*)

$(H_OUT)/navsari_dwp_%.spef: $(H_WORK)/navsari_dwp_%.spef.sha256
	$(H_SESSION) HANDOFF_CORNERS=$* HANDOFF_RULES=$(call H_RULES,$*) \
	  HANDOFF_SET_RC=$(HANDOFF_SET_RC) HANDOFF_SPEF=$@ \
	  $(call H_RUN,extract.tcl,$(H_WORK)/extract_$*.log,$@)

# Constraints of each mode, written with every corner and its parasitics
# loaded, then read back in a fresh session for each corner alone: nothing
# may warn while they are read, and each corner's slack of each path group
# must be that of the project's constraints.
H_SDC_INPUTS = $(H_LAYOUT_INPUTS) $(foreach corner,$(HANDOFF_CORNERS),$(call H_CELL_LIB,$(corner))) \
  $(H_SPEFS) constraints/boundary.tcl /opt/signoff/sdc.tcl \
  flow/handoff/sdc.tcl flow/handoff/sdc_readback.tcl

# $(call H_SLACKS,CORNER,LOG): the slack table of one corner in a log
H_SLACKS = awk -v corner=$(1) '/^corner /{on=($$2==corner)} on && /^[a-z_ ]+ +-?[0-9.]+$$/' $(2)

$(H_WORK)/navsari_dwp_%.sdc.sha256: $(H_SDC_INPUTS) constraints/%.sdc handoff-stamps-force
	@$(call H_STAMP,$@,$(H_SDC_INPUTS) constraints/$*.sdc,sdc $*)

$(H_OUT)/navsari_dwp_%.sdc: $(H_WORK)/navsari_dwp_%.sdc.sha256
	$(H_SESSION) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SPEFS="$(H_SPEFS)" \
	  HANDOFF_MODE_SDC=constraints/$*.sdc HANDOFF_SDC=$@ \
	  $(call H_RUN,sdc.tcl,$(H_WORK)/sdc_$*.log,$@)
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(H_WORK)/sdc_readback_$*_$$corner.log; \
	  $(H_SESSION) HANDOFF_CORNERS=$$corner HANDOFF_SPEFS=$(H_OUT)/navsari_dwp_$$corner.spef HANDOFF_SDC=$@ \
	    $(call H_RUN,sdc_readback.tcl,$$log,$@); \
	  if sed -n '/^-- reading constraints/,/^-- constraints read/p' $$log | grep -i -E 'warning|error'; then \
	    rm -f $@; echo "$@ does not read back cleanly at $$corner, see $$log"; exit 1; fi; \
	  written=$$($(call H_SLACKS,$$corner,$(H_WORK)/sdc_$*.log)); \
	  read=$$($(call H_SLACKS,$$corner,$$log)); \
	  if [ -z "$$written" ] || [ "$$written" != "$$read" ]; then \
	    diff <(echo "$$written") <(echo "$$read") || true; \
	    rm -f $@; echo "$@ times otherwise than constraints/$*.sdc at $$corner"; exit 1; fi; \
	done

# Timing models, each written in a session that loads only its own corner,
# from the mode's written constraints without the driving cell
H_MODEL_SDC = $(H_OUT)/navsari_dwp_$(HANDOFF_MODEL_MODE).sdc

$(H_WORK)/navsari_dwp_%.lib.sha256: $(H_LAYOUT_INPUTS) $(H_OUT)/navsari_dwp_%.spef $(H_MODEL_SDC) \
  flow/handoff/liberty.tcl handoff-stamps-force
	@$(call H_STAMP,$@,$(H_LAYOUT_INPUTS) $(H_OUT)/navsari_dwp_$*.spef $(H_MODEL_SDC) \
	  flow/handoff/liberty.tcl $(call H_CELL_LIB,$*),lib $*)

$(H_OUT)/navsari_dwp_%.lib: $(H_WORK)/navsari_dwp_%.lib.sha256
	$(H_SESSION) HANDOFF_CORNERS=$* HANDOFF_SPEFS=$(H_OUT)/navsari_dwp_$*.spef \
	  HANDOFF_MODE_SDC=$(H_MODEL_SDC) HANDOFF_MODEL_SDC=$(H_WORK)/model_$*.sdc \
	  HANDOFF_LIBRARY=navsari_dwp_$* HANDOFF_LIBERTY=$@ \
	  $(call H_RUN,liberty.tcl,$(H_WORK)/liberty_$*.log,$@)

# Netlists and abstract, read at the typical corner
$(H_WORK)/netlist.sha256: $(H_LAYOUT_INPUTS) flow/handoff/netlist.tcl handoff-stamps-force
	@$(call H_STAMP,$@,$(H_LAYOUT_INPUTS) flow/handoff/netlist.tcl $(call H_CELL_LIB,tt_025C_1v80),netlist)

$(H_OUT)/navsari_dwp.v $(H_OUT)/navsari_dwp_pg.v &: $(H_WORK)/netlist.sha256
	$(H_SESSION) HANDOFF_CORNERS=tt_025C_1v80 HANDOFF_NETLIST=$(H_OUT)/navsari_dwp.v \
	  HANDOFF_PG_NETLIST=$(H_OUT)/navsari_dwp_pg.v \
	  $(call H_RUN,netlist.tcl,$(H_WORK)/netlist.log,$(H_OUT)/navsari_dwp.v $(H_OUT)/navsari_dwp_pg.v)

$(H_WORK)/lef.sha256: $(H_LAYOUT_INPUTS) flow/handoff/abstract.tcl handoff-stamps-force
	@$(call H_STAMP,$@,$(H_LAYOUT_INPUTS) flow/handoff/abstract.tcl $(call H_CELL_LIB,tt_025C_1v80),lef)

$(H_OUT)/navsari_dwp.lef: $(H_WORK)/lef.sha256
	$(H_SESSION) HANDOFF_CORNERS=tt_025C_1v80 HANDOFF_LEF=$@ HANDOFF_PIN_LEF=$(H_WORK)/abstract_pins.lef \
	  $(call H_RUN,abstract.tcl,$(H_WORK)/abstract.log,$@)

endif
