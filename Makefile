# =============================================================================
# Makefile                 Build, test and sign-off of navsari_dwp
# =============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -eo pipefail -c
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

SIGNOFF_CONFIG  := signoff/navsari_dwp.toml
PLACED_DEF       = build/pnr/results/sky130hd/navsari_dwp/base/3_place.def

.DEFAULT_GOAL   := place

include tools/synth.mk
include tools/pnr.mk
include tools/checks.mk

.PHONY: test ci model-test cases-check function place early signoff signoff-run clean

# -----------------------------------------------------------------------------
# Tests run on every landing
# -----------------------------------------------------------------------------

test: ci

ci: model-test cases-check function place eqcheck-placed early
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

# -----------------------------------------------------------------------------
# Whole sign-off: layout to GDS, the sign-off command and the own checks
# -----------------------------------------------------------------------------

FINAL_RESULTS = build/pnr/results/sky130hd/navsari_dwp/base

signoff: pnr-final pnr-routed-netlist
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory check-own \
	    CHECK_NETLIST=build/pnr/routed.v \
	    CHECK_LAYOUT=$(FINAL_RESULTS)/6_final.def || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8

clean:
	rm -rf build/*
