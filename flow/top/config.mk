# Top (vborx): four quads, a lane buffer per lane and the top's own logic
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM        = asap7
export DESIGN_NAME     = vborx
export DESIGN_NICKNAME = top

# libraries, with the quad's abstract and the lane buffer
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(QUAD_ABSTRACT)/vborx_quad.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(QUAD_ABSTRACT)/vborx_quad_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(QUAD_ABSTRACT)/vborx_quad_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(QUAD_ABSTRACT)/vborx_quad_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*
export SRAM_MASTER     = fakeregfile_64x64
export QUAD_MASTER     = vborx_quad

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_top.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions_top.tcl
export UTILIZATION_TARGET  = 52
# Cell area grew 26% from the netlist to placement in the first runs (port
# buffers, repair); the rest is for the clock tree and hold buffers.
export GROWTH_ALLOWANCE    = 30
export DIE_ASPECT          = 3.0
export STRIP_WIDTH         = 5.0
export QUAD_CHANNEL        = 8.1
export SRAM_GAP            = 2.16
export PIN_CHANNEL         = 3.24
export EDGE_MARGIN         = 5.4
export CORE_MARGIN_UM      = 1.08
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE        = 25
export PDN_TCL             = $(FLOW_DIR)/pdn_top.tcl

# routing layers: signals to M7, M8 and M9 for power alone
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# scan: the top's own chains; tclk reaches every root mux in shift mode
export SCAN_CHAINS = 16 cclk 17 cclk 18 aclk 19 mclk
export SCAN_CLOCK  = tclk

# placement
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 0.015
export TNS_END_PERCENT    = 100

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc_top.tcl
