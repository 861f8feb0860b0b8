# =============================================================================
# config.mk                Layout settings of navsari_dwp on sky130hd
# =============================================================================

FLOW_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_SETTINGS)..)

export DESIGN_NAME = navsari_dwp
export PLATFORM    = sky130hd

# -----------------------------------------------------------------------------
# Views and corners
# -----------------------------------------------------------------------------
SRAM         = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export MACRO_VIEWS ?= $(PROJECT_ROOT)/build/pnr/views

export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC        := $(SDC_FILE)
export ADDITIONAL_LEFS  = $(MACRO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS  = $(MACRO_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS   = $(SRAM_KIT)/gds/$(SRAM).gds

# The SRAM has a typical view only, so both corners read it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Delay cells and clock delay buffers are kept out of hold repair and the
# clock tree, because the kit update bans them and the ECO could not replace
# them within its limits.
export DONT_USE_CELLS += \
  sky130_fd_sc_hd__dlygate4sd* \
  sky130_fd_sc_hd__dlymetal6s* \
  sky130_fd_sc_hd__clkdlybuf4s*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
ifdef PLAN_CELL_AREA
export PLAN_CELL_AREA
endif

# Outline frozen at RTL freeze: 473,610 um2 of cells and 2,276,308 um2 of
# macros at 46% give a core of 4243.04 x 1408.96 um and a 3:1 die.
export DIE_AREA  = 0 0 4254.08 1419.84
export CORE_AREA = 5.52 5.44 4248.56 1414.40
export PRE_FLOORPLAN_TCL    = $(FLOW_SETTINGS)outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SETTINGS)scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SETTINGS)macro_place.tcl
export MACRO_PLACE_HALO     = 2.76 2.72
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)macro_halo.tcl
export TAPCELL_TCL          = $(FLOW_SETTINGS)tapcell.tcl
export PDN_TCL              = $(FLOW_SETTINGS)pdn.tcl
export POST_PDN_TCL         = $(FLOW_SETTINGS)pdn_check.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SETTINGS)placed_checks.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SETTINGS)pins.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SETTINGS)cam_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SETTINGS)case_ports.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SETTINGS)placed_report.tcl
export PLACE_DENSITY                 = 0.50

# Sign-off's extraction reads the slew of long select nets up to 8% above
# the flow's estimate, so repairs aim 20% under the 1.5 ns limit.
export SLEW_MARGIN                   = 20
# The placer's routing estimate sees the slot CAM at about 1.2 times its
# aim, and its stock swelling leaves it there. Aiming at 0.9 with steeper
# swelling makes room in that area alone.
export GLOBAL_PLACEMENT_ARGS         = -routability_inflation_ratio_coef 4 -routability_target_rc_metric 0.9

# -----------------------------------------------------------------------------
# Later stages
# -----------------------------------------------------------------------------
# Each stage's settings lie in a file of their own, so that a change reruns
# that stage and those after it only.
include $(FLOW_SETTINGS)clock.mk
include $(FLOW_SETTINGS)route.mk
include $(FLOW_SETTINGS)finish.mk
