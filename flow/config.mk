# ==============================================================================
# config.mk  OpenROAD-flow-scripts settings for minnow_im
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_LIB      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB     = $(WORK_HOME)/kit
SRAM         = RM_IHPSG13_1P_1024x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = minnow_im
export DESIGN_NICKNAME = minnow_im

export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/minnow_im_flow.sdc
export SIGNOFF_SDC_DIR    = $(PROJECT_DIR)/constraints

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)/$(SRAM)_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_LIB)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1
export SKIP_REPAIR_TIE_FANOUT  = 1

# Delay cells are not used anywhere, because the kit update bans them and hold
# is met by the falling-edge SRAM inputs and by buffers.
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ------------------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# ------------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/netlist_edits.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/routing_layers.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pin_place.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# Core outline frozen at RTL freeze (run r04): 52% starting utilization at 1.5:1
export FROZEN_CORE             = 2805.12 1867.32
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT_RATIO_TARGET = 1.5
export MACRO_KEEPOUT = 10

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------
# Layer RC calibrated against this block's extraction and scaled from the
# technology LEF, in place of the platform's figures
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.50
export PRE_RESIZE_TCL         = $(PROJECT_DIR)/flow/pre_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/supply_connect.tcl
export SCAN_CHAINS            = 8

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# With the calibrated layer RC, extraction is at most 1.15 times the
# global-route estimate on the 50 longest nets of r07, 1.41 times at the 99th
# percentile and 1.77 times at worst over every signal net of 100 fF or more.
# A margin of 40% covers 1.67 times. Placement estimates miss the detours
# round the SRAMs (up to 3.6 times), which only the repair after global
# routing sees.
export CAP_MARGIN             = 40
export SLEW_MARGIN            = 40

# The tightest hold paths of r07 (+0.024 ns at fast) run from in_data through
# an sg13g2_buf_1 port buffer, a cell that the kit update replaces with a
# faster one, so the frozen design keeps 0.1 ns of hold in hand.
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export FLOW_SDC               = $(PROJECT_DIR)/constraints/minnow_im_flow.sdc

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
# Decaps and fillers are placed by flow/fill.tcl at the end of detailed routing,
# after the antenna diodes. The stock fill step is left empty because
# filler_placement does not see the cells that an earlier call placed.
export FILL_CELLS          =
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fill.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl
export RECOVER_SETUP_MARGIN  = 0.20
export DETAILED_ROUTE_END_ITERATION = 30
