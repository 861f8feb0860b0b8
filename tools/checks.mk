# =============================================================================
# checks.mk                Scan, reset and layout checks of the project
# =============================================================================

CHECKS_DIR      ?= build/checks
CHECKS_THREADS  ?= 4
CHECKS_TIMEOUT  ?= 300

CHECK_LAYOUT    ?= build/pnr/results/sky130hd/navsari_dwp/base/3_place.def
CHECK_NETLIST   ?= build/pnr/placed.v
CHECK_CHAINS    ?= build/pnr/reports/sky130hd/navsari_dwp/base/scan_chains.rpt
CHECK_SYNTH     ?= build/synth/navsari_dwp.v
# Logs of hold repair, for a layout from the clock tree on, such as
# build/pnr/logs/sky130hd/navsari_dwp/base/4_1_cts.log and 5_1_grt.log
CHECK_HOLD_LOGS ?=
CHECK_XNETLIST  ?= $(CHECK_SYNTH)
CHECK_RTL_LIST  ?= rtl/files.f

# Frozen outline over the settings' DIE_AREA and CORE_AREA, or --eco for an
# ECO database: --die-area "0 0 W H" --core-area "X0 Y0 X1 Y1"
CHECK_LIMITS_ARGS ?=

CHECK_KIT       := $(PDK_ROOT)/sky130A/libs.ref
CHECK_LEFS      := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                   $(CHECK_KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# The kit's functional models run with a clock-to-output delay of 1 ns, so a
# flop behind a clock gate or buffer never takes its neighbour's new value in
# the same time step.
CHECK_MODELS    := -v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                   -v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                   -v $(CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                   -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

CHECK_SIM        = timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS) $(CHECK_MODELS)

# A run passes when the simulator exits 0, the testbench printed at least one
# PASS line and no FAIL line. The SRAM models print every access, so only the
# verdict lines are shown; the full log stays beside them.
define check_verdict
grep -E '^(PASS|FAIL)  ' $(1) || true; \
! grep -q -E '^FAIL  ' $(1) && grep -q -E '^PASS  ' $(1)
endef

.PHONY: check-own check-scan check-xreset check-xreset-rtl check-xreset-netlist check-limits

# -----------------------------------------------------------------------------
# All three, each run even when another fails
# -----------------------------------------------------------------------------
check-own:
	@status=0; \
	for target in check-scan check-xreset check-limits; do \
	    echo "== $$target"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$target || status=1; \
	    echo "== $$target: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist
# -----------------------------------------------------------------------------
check-scan: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) $(if $(CHECK_CHAINS),--report $(CHECK_CHAINS)) \
	    --plusargs $(CHECKS_DIR)/scan/chains.args
	@status=0; \
	$(CHECK_SIM) --top scan_shift_tb tests/scan_shift_tb.sv $(CHECK_NETLIST) \
	    $$(cat $(CHECKS_DIR)/scan/chains.args) > $(CHECKS_DIR)/scan/sim.log 2>&1 || status=$$?; \
	$(call check_verdict,$(CHECKS_DIR)/scan/sim.log) && [ $$status -eq 0 ] \
	    || { echo "scan shift failed (exit $$status), see $(CHECKS_DIR)/scan/sim.log"; exit 1; }

# -----------------------------------------------------------------------------
# Four-state reset check on the RTL and the synthesized netlist
# -----------------------------------------------------------------------------
check-xreset: check-xreset-rtl check-xreset-netlist

check-xreset-rtl:
	@mkdir -p $(CHECKS_DIR)/xreset
	@echo "reset check on the RTL"
	@status=0; \
	$(CHECK_SIM) --top xreset_tb tests/xreset_tb.sv -f $(CHECK_RTL_LIST) \
	    > $(CHECKS_DIR)/xreset/rtl.log 2>&1 || status=$$?; \
	$(call check_verdict,$(CHECKS_DIR)/xreset/rtl.log) && [ $$status -eq 0 ] \
	    || { echo "RTL reset check failed (exit $$status), see $(CHECKS_DIR)/xreset/rtl.log"; exit 1; }

check-xreset-netlist: $(CHECK_XNETLIST)
	@mkdir -p $(CHECKS_DIR)/xreset
	@echo "reset check on $(CHECK_XNETLIST)"
	@status=0; \
	$(CHECK_SIM) --top xreset_tb tests/xreset_tb.sv $(CHECK_XNETLIST) \
	    > $(CHECKS_DIR)/xreset/netlist.log 2>&1 || status=$$?; \
	$(call check_verdict,$(CHECKS_DIR)/xreset/netlist.log) && [ $$status -eq 0 ] \
	    || { echo "netlist reset check failed (exit $$status), see $(CHECKS_DIR)/xreset/netlist.log"; exit 1; }

# -----------------------------------------------------------------------------
# Outline, utilization, hold buffers and ECO projection of a layout
# -----------------------------------------------------------------------------
check-limits: $(CHECK_LAYOUT) $(CHECK_SYNTH)
	python3 scripts/check_limits.py --def $(CHECK_LAYOUT) \
	    $(addprefix --lef ,$(CHECK_LEFS)) --config flow/config.mk --netlist $(CHECK_SYNTH) \
	    $(addprefix --hold-log ,$(CHECK_HOLD_LOGS)) \
	    $(CHECK_LIMITS_ARGS) --json $(CHECKS_DIR)/limits.json

# -----------------------------------------------------------------------------
# Global-route overflow of the routed layouts
# -----------------------------------------------------------------------------
# Each routed database is routed globally again from the start in a session
# of laypnr that writes nothing back (flow/overflow.tcl), with the flow's
# layers and capacity adjustments. The overflow is the last field of the
# Total row of the final congestion report; a log without that row fails.
# The target of release 1.1 is no more than R11's 37 tracks on each layout
# (Specification, section 11.1).
OVERFLOW_LIMIT   ?= 37
OVERFLOW_THREADS ?= 4
OVERFLOW_DIR     ?= $(CHECKS_DIR)/overflow
OVERFLOW_LAYOUTS ?= frozen=build/pnr/results/sky130hd/navsari_dwp/base/6_final.odb \
                    eco=build/eco/navsari_dwp_eco.odb
OVERFLOW_ADJUST  := $(shell sed -n 's/^export ROUTE_LAYER_ADJUSTMENTS *= *//p' flow/route.mk)

.PHONY: check-overflow
check-overflow: pnr-final eco-db
	@mkdir -p $(OVERFLOW_DIR)
	@status=0; \
	for entry in $(OVERFLOW_LAYOUTS); do \
	    name=$${entry%%=*}; db=$${entry#*=}; log=$(OVERFLOW_DIR)/$$name.log; \
	    OVERFLOW_DB=$$db OVERFLOW_REPORT=$(OVERFLOW_DIR)/$$name.rpt OVERFLOW_THREADS=$(OVERFLOW_THREADS) ROUTE_LAYER_ADJUSTMENTS='$(OVERFLOW_ADJUST)' \
	      timeout $(CHECKS_TIMEOUT) laypnr -threads $(OVERFLOW_THREADS) -exit flow/overflow.tcl > $$log 2>&1 \
	      || { echo "FAIL  overflow $$name: the global route did not finish, see $$log"; status=1; continue; }; \
	    tracks=$$(awk '/Final congestion report/{on=1} on && $$1=="Total"{print $$NF; exit}' $$log); \
	    case "$$tracks" in \
	      ''|*[!0-9]*) echo "FAIL  overflow $$name: no Total row in the final congestion report of $$log"; status=1 ;; \
	      *) if [ $$tracks -le $(OVERFLOW_LIMIT) ] && grep -q '^overflow measure done' $$log; then \
	           echo "PASS  overflow $$name: $$tracks tracks (limit $(OVERFLOW_LIMIT)), $$db"; \
	         else echo "FAIL  overflow $$name: $$tracks tracks (limit $(OVERFLOW_LIMIT)), $$db"; status=1; fi ;; \
	    esac; \
	done; \
	exit $$status
