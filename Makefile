# =============================================================================
# Makefile                 Build, test and sign-off of navsari_dwp
# =============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

SIGNOFF_CONFIG  := signoff/navsari_dwp.toml
ECO_SIGNOFF_CONFIG := signoff/navsari_dwp_eco.toml
PLACED_DEF       = build/pnr/results/sky130hd/navsari_dwp/base/3_place.def

.DEFAULT_GOAL   := place

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates,
# so that a new checkout over a kept build folder redoes nothing. A stamp
# holds the inputs' checksums and is rewritten only when they differ. The
# inputs are also its prerequisites, so that a built input is made first.
define stamp_rule
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco.mk

.PHONY: test ci model-test cases-check function place early crossings-placed signoff signoff-frozen signoff-eco signoff-run \
  signoff-eco-run clean

# -----------------------------------------------------------------------------
# Tests run on every landing
# -----------------------------------------------------------------------------

test: ci

ci: model-test cases-check function place equiv-placed early crossings-placed
	@echo "ci: all steps passed"

model-test:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 model/gen_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/ci/function -j 8

# -----------------------------------------------------------------------------
# Layout through placement
# -----------------------------------------------------------------------------

place: synth pnr-place pnr-check

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/ci/early -j 8

# The sign-off command's crossing check on the placed netlist, scan chains
# included, read from the placed DEF put where the configuration looks for
# the routed one. It finds a scheme that synthesis or scan broke before any
# routing. The buffers of the clock tree and of the repairs after placement
# are judged only by the whole sign-off runs, on the routed netlist.
CROSSINGS_LAYOUT = build/ci/crossings_layout

crossings-placed: place
	mkdir -p $(CROSSINGS_LAYOUT)
	ln -sfn $(abspath $(PLACED_DEF)) $(CROSSINGS_LAYOUT)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only crossings -D layout=$(CROSSINGS_LAYOUT) \
	    --out build/ci/crossings -j 8

# -----------------------------------------------------------------------------
# Whole sign-off: layout to GDS, the sign-off command and the own checks
# -----------------------------------------------------------------------------

FINAL_RESULTS = build/pnr/results/sky130hd/navsari_dwp/base

# The frozen design and the kit update's ECO on its routed database. Each
# part runs its sign-off and its own checks even when the other fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-frozen: pnr-final pnr-routed-netlist build/pnr/navsari_dwp_supply.toml
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory check-sram-slew SRAM_SLEW_RUN=build/signoff/navsari_dwp || status=1; \
	$(MAKE) --no-print-directory check-own \
	    CHECK_NETLIST=build/pnr/routed.v \
	    CHECK_LAYOUT=$(FINAL_RESULTS)/6_final.def || status=1; \
	exit $$status

signoff-eco: pnr-final eco build/eco/navsari_dwp_supply.toml
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	$(MAKE) --no-print-directory check-sram-slew SRAM_SLEW_RUN=build/signoff/navsari_dwp-eco || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status

# Supply feed points of each routed grid, compared with the committed copy
build/pnr/navsari_dwp_supply.toml: $(PNR_RESULTS)/6_final.gds scripts/power_sources.py
	python3 scripts/power_sources.py --def $(PNR_RESULTS)/6_final.def --out $@

build/eco/navsari_dwp_supply.toml: $(ECO_GDS) scripts/power_sources.py
	python3 scripts/power_sources.py --def $(ECO_DEF) --out $@

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)

signoff-eco-run:
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)

# Sign-off holds the listed SRAM address and mask pins to the design's
# 1.5 ns only, so their 0.5 ns is read from its slew reports. The case in
# tests/cases/sram_slew has one pin at 0.52 ns and must fail first.
SRAM_SLEW_RUN ?= build/signoff/navsari_dwp

.PHONY: check-sram-slew
check-sram-slew:
	@! python3 scripts/check_sram_slew.py tests/cases/sram_slew > /dev/null \
	    || { echo "FAIL  sram slew: tests/cases/sram_slew passed with a pin over the limit"; exit 1; }
	python3 scripts/check_sram_slew.py $(SRAM_SLEW_RUN)

# -----------------------------------------------------------------------------
# Picture of the spare pool
# -----------------------------------------------------------------------------

# The pool on the kit-update ECO's routed layout, which takes no spare
SPARES_IMAGE  = doc/images/navsari_dwp_spares.png
SPARES_DEF    = $(ECO_DEF)
SPARES_LEFS   = $(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
  $(abspath $(ECO_SRAM_LEF))
SPARES_STAMP  = $(ECO_WORK)/spares_image.sha256
SPARES_LOG    = $(ECO_WORK)/spares_image.log

.PHONY: spares-image
spares-image: $(SPARES_IMAGE)

$(eval $(call stamp_rule,$(SPARES_STAMP),$(SPARES_DEF) $(SPARES_LEFS) flow/spare_image.py))

$(SPARES_IMAGE): $(SPARES_STAMP)
	python3 flow/spare_image.py --def $(SPARES_DEF) $(addprefix --lef ,$(SPARES_LEFS)) \
	    --width 1600 --out $@ > $(SPARES_LOG) 2>&1 \
	    || { tail -n 20 $(SPARES_LOG); exit 1; }
	tail -n 1 $(SPARES_LOG)

# -----------------------------------------------------------------------------
# Files made beside the one that a rule names
# -----------------------------------------------------------------------------

# The layout's rules name absolute paths, and the sign-off, ECO, hand-off and
# check targets name the same files relative to the checkout. Each name below
# is made by the rule of the file it follows.
PNR_REL = build/pnr/results/sky130hd/navsari_dwp/base
PNR_SRAM_VIEW = build/pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8

$(PNR_SRAM_VIEW).lef $(PNR_SRAM_VIEW)_TT_1p8V_25C.lib \
  $(PNR_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib: \
  $(PNR_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef ;
$(PNR_REL)/3_place.def build/pnr/reports/sky130hd/navsari_dwp/base/scan_chains.rpt: $(PNR_RESULTS)/3_place.odb ;
$(PNR_REL)/6_final.odb $(PNR_REL)/6_final.def $(PNR_REL)/6_final.gds \
  $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/6_final.gds ;
build/pnr/stream/sky130hd.lyt: $(PNR_WORK)/stream/sky130hd.lyt ;
build/pnr/placed.v: $(PNR_WORK)/placed.v ;
build/pnr/routed.v: $(PNR_WORK)/routed.v ;
build/eco/navsari_dwp_eco.odb build/eco/navsari_dwp_eco.def: $(ECO_DB) ;
build/eco/navsari_dwp_eco.gds: $(ECO_GDS) ;

clean:
	rm -rf build/*
