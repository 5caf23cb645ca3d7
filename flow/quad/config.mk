# Quad partition (vborx_quad), hardened once and placed four times at the top
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM        = asap7
export DESIGN_NAME     = vborx_quad
export DESIGN_NICKNAME = quad

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# for the typical timing view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The SRAM's view is read only for its height, which sets the band of each quad
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_MASTER     = fakeregfile_64x64

# floorplan
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_quad.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pins_quad.tcl
export UTILIZATION_TARGET = 58
# Cell area grew 5% from the netlist to placement in the first runs; the
# rest is for the clock tree and hold buffers.
export GROWTH_ALLOWANCE   = 10
export QUAD_ASPECT        = 1.0
export SRAM_GAP           = 2.16
export SRAM_MARGIN        = 2.7
export CORE_MARGIN_UM     = 1.08
export TAPCELL_TCL        = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE       = 25
export PDN_TCL            = $(FLOW_DIR)/pdn_quad.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# scan: four chains on qclk
export SCAN_CHAINS = 0 qclk 1 qclk 2 qclk 3 qclk

# placement
export PLACE_DENSITY      = 0.66
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 0.015
export TNS_END_PERCENT    = 100
