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
# Growth of the top's own cells from the netlist (flops at their scan
# twins' size) to the final layout: port buffers, repair, the scan enable's
# tree, the clock trees and hold buffers. At 38, top 27 ended at 52.72%
# with 3,091 hold buffers and top 28 at 51.83% with the repair padding only
# the ends under its margin; 37 puts the final layout at 52%.
export GROWTH_ALLOWANCE    = 37
# Cell area from the placed layout to the final one, as top 28 measured it
# (50.23% placed, 51.83% final); the floorplan check takes a placed layout
# forward by it.
export FINAL_GROWTH        = place 3.2
export DIE_ASPECT          = 3.0
export STRIP_WIDTH         = 5.0
export QUAD_CHANNEL        = 5.4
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

# spare cells: groups at a 9 um pitch over the register block and link
# control, and at 20 um elsewhere; 29 groups, 1% of the cell area
include $(FLOW_DIR)/spares.mk
export SPARE_DENSE = 9 u_regs.* u_link_ctrl.*
export SPARE_PITCH = 20

# placement
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# repair (ps)
# On the placement's wire estimates the final netlist read hold at FF up to
# 10.5 ps better than sign-off (scan data 10.5, register paths 10.1), so the
# repairs before routing keep 10 ps in hand. Output ports read 3 to 17 ps
# worse there, and their buffers are left to the report (top 35).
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
# routed layout (the ECO stage). At the top a margin of 10 ps took 1,955
# buffers, most of them on the quads' status and pointer outputs into the
# top's flops, which tclk clocks alike in shift.
export SHIFT_HOLD_MARGIN      = 4
# On the placement's estimates the output ports' shift hold read 13 to 53
# ps worse than at sign-off at FF, every one of 201 ports (top 41), and
# took 38 buffers that no mode needs; their repair takes 12 ps of that back.
export SHIFT_OUTPUT_HOLD_RELIEF = 12
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 -no_gate_clones
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_R
# SRAM read clocks (pin, clock) hang on the cclk register tree; the write
# clocks stay on their quad's tree, since the falling-edge write needs no
# matching.
export SRAM_CLOCK_PINS        = rclk cclk
export SRAM_CLOCK_INVERTER    = INVx6_ASAP7_75t_R
# Taps: depth below the clock's root net of the net that the tap buffers
# hang on (1: the root buffer's output), most pins on a tap net, most slew
# there (ps, slow corner, placement estimates), and the tap cell
export SRAM_CLOCK_TAP         = 1 3 60 BUFx12f_ASAP7_75t_SL
# The static mode pins' buffers are rebuilt by place before the tree, since
# the repairs leave nets held by case analysis alone: the scan enable's
# leaves from placement spanned several lanes and broke the slew limit (0.48
# ns against 0.32), and test_mode ran 180 um from one buffer to the reset
# synchronizers' bypass (0.41 ns, top 30). The margin (%) is kept for the
# routes.
export STATIC_PIN_TREES       = scan_en test_mode
export STATIC_PIN_SLEW_MARGIN = 20
# functional trees matched below their root muxes, the quads' insertion
# taken from their slow timing model
export ROOT_CLOCKS            = qclk0 qclk1 qclk2 qclk3 cclk aclk mclk
export QUAD_SLOW_LIB          = $(QUAD_ABSTRACT)/vborx_quad_slow.lib
export QUAD_FAST_LIB          = $(QUAD_ABSTRACT)/vborx_quad_fast.lib
# scan clock trunk: port, corner, tolerance (ps), repeater step (um), root,
# repeater and delay cells; the tolerance is half a delay cell at SS.
# Matched at FF, the legs moved the frame-memory and AXI input ports' shift
# hold to -8 ps and the quads' outputs' to -13 ps on the routed layout,
# where the ECO's repair could not buffer them (tops 38 and 39).
export SCAN_TRUNK             = tclk slow 12 40 BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_R
# Below its mux the routed aclk tree came out 57 ps later at SS than the
# placement's estimate, the quads' 7 to 27 ps, cclk's 12 and mclk's 19 (top
# 40), so the aclk sinks came 40 to 60 ps after the quads' in shift and the
# quads' 1,100 outputs into aclk registers took hold buffers. The aclk leg
# aims that much earlier.
export SCAN_TRUNK_ADJUST      = aclk 40

# routing: signals to M7
# The stock repair after global routing buffers nets over the blocks for
# sharper edges, which no limit asks for, and overflowed: the top repairs
# timing alone in its own hook.
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute_top.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export ADDITIONAL_GDS = $(QUAD_ABSTRACT)/../final.gds

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc_top.tcl

# ECO on the routed layout (ps)
# On top 35 the ECO's extraction read hold at FF at most 4.4 ps better than
# sign-off on the paths that end within 20 ps of the margin (quad outputs
# into synchronizers 4.4, scan data 2.8, the frame-memory inputs 1.9), and
# flat timing read the quads' outputs 1.2 ps worse than sign-off's top on
# the quad's views (top 37), so the margin is 6. The frame-memory and
# synchronizer inputs had 12 ps more for a difference that no longer shows
# (1.9 and 0.7 ps). Output ports read 3 to 31 ps worse in the ECO than at
# sign-off.
export ECO_HOLD_MARGIN = 6
