export DESIGN_NAME = bsync
export PLATFORM    = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT is not set)
endif

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bsync.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The outline and macro origins come from flow/floorplan.py, which the
# build runs on the synthesized netlist.
FLOORPLAN_FRAGMENT ?= $(PROJECT_DIR)/build/floorplan/bsync.mk
include $(FLOORPLAN_FRAGMENT)

export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
PDN_WIDE_M5_ROWS_base = 3
PDN_WIDE_M5_ROWS_compact = 6
export PDN_WIDE_M5_ROWS = $(PDN_WIDE_M5_ROWS_$(FLOW_VARIANT))
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_post.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
PLACE_DENSITY_base = 0.60
PLACE_DENSITY_compact = 0.70
export PLACE_DENSITY = $(PLACE_DENSITY_$(FLOW_VARIANT))
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl

# ROUTING LAYERS
# TopMetal2 belongs to the chip grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# CLOCK TREE
# Timing repair after the tree runs in POST_CTS_TCL, with the SDC read
# again, so that port budgets see the built tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export PROJECT_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export HOLD_SLACK_MARGIN = 0.13
export SETUP_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/global_route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE
ECO_REPAIR_AFTER_HOLD_base = 0
ECO_REPAIR_AFTER_HOLD_compact = 1
export ECO_REPAIR_AFTER_HOLD = $(ECO_REPAIR_AFTER_HOLD_$(FLOW_VARIANT))
ECO_REACH_UM_base = 195
ECO_REACH_UM_compact = 185 175 165
export ECO_REACH_UM = $(ECO_REACH_UM_$(FLOW_VARIANT))
ECO_SETUP_IN_FUNC_base = 0
ECO_SETUP_IN_FUNC_compact = 1
export ECO_SETUP_IN_FUNC = $(ECO_SETUP_IN_FUNC_$(FLOW_VARIANT))
ECO_ROUTED_LIMITS_base = 0
ECO_ROUTED_LIMITS_compact = 1
export ECO_ROUTED_LIMITS = $(ECO_ROUTED_LIMITS_$(FLOW_VARIANT))
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# Decap is left out. Its Metal1 supply pins join the rails and draw supply current into the
# Via1 to Via3 stacks at the north feed pins, which then exceed the derated EM limit (run
# signoff-8), although decap breaks no spacing rule (run decap-drc-1).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
