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
# Growth from the netlist (flops at their scan twins' size) to the final
# layout, taps aside. Quad 5 went from 1,477 to 1,603 um2 with the taps;
# at 6% the final layout comes to about 58.5%, which keeps the die under
# 3,000 um2 with the SRAM band's height.
export GROWTH_ALLOWANCE   = 6
# Cell area from each placed stage to the final layout, as quad 7 measured
# it (56.80% placed, 58.28% final); the floorplan check takes a placed
# layout forward by it.
export FINAL_GROWTH       = global_place 2.6 place 2.6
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

# spare cells: groups at a 12 um pitch over the configuration and status
# logic, and at 22 um elsewhere; 10 groups, 0.9% of the cell area
include $(FLOW_DIR)/spares.mk
export SPARE_DENSE = 12 u_config.* u_status.*
export SPARE_PITCH = 22

# placement
export PLACE_DENSITY      = 0.66
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair (ps)
# Flat timing reads hold inside the quad a few ps worse than the quad alone,
# so the quad keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
export TNS_END_PERCENT    = 100

# clock tree
# The committed SDC is read again once the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
export FLOW_SDC               = $(SDC_FILE)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Shift hold on the tree; what the routes take of it is mended on the
# routed layout (the ECO stage). A margin of 25 ps took 1,606 buffers in the quad.
export SHIFT_HOLD_MARGIN      = 10
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 -no_gate_clones
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_R
# Sample capture: latency from the qclk pin of 100 to 430 ps at every
# corner. The tree alone gives about 75 ps at the fast corner, so buffers at
# its root take the earliest capture flop to 115 ps.
export CAPTURE_PINS           = qclk *u_capture.captured*/CLK 115
export CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_R

# routing: to M6, the quad's supply pins' layer
# Repair after global routing in the flow's own hook, as at the top, so that
# its hold repair takes the flow's options; slew and load repair stay.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl
export GRT_REPAIR_DESIGN       = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO on the routed layout (ps)
export ECO_HOLD_MARGIN = 5
