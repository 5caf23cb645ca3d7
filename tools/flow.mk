# Place and route with laypnr, driven through OpenROAD-flow-scripts.
#
# Each level runs in stages, and each stage keeps its database. A stage has a
# key file holding the hash of its inputs (the previous stage's database, its
# scripts and the flow variables it reads), rewritten only when that hash
# changes, so a stage reruns when the content of an input changes and never
# for a date alone.

FLOW_HOME  ?= /opt/orfs/flow
PNR_EXE    ?= /usr/local/bin/laypnr
PNR_CORES  ?= 4
VIEWER_EXE ?= openroad

# Options that every hold repair of the flow's hooks passes on. By default
# the router's hold repair also pads ends that already meet its margin: at
# the top after global routing it put 606 to 914 buffers in, over 200 of
# them on the AFE inputs, whose hold had 140 ps in hand at SS and 295 at FF,
# for 79 ends that missed by up to 8 ps (11 buffers mend those); with the
# slow corner alone loaded it padded the AFE inputs too, with the fast one
# alone not. The shift ECO put 1,421 in where one end missed by 3 ps. With
# this option the repair pads only the ends under its margin, so the
# margins are those that the flow states.
export HOLD_REPAIR_ARGS ?= -hold_missed_only
BUILD      ?= $(CURDIR)/build

# netlists and functional constraints, as the synthesis include names them
quad_NETLIST ?= $(QUAD_NETLIST)
quad_SDC     ?= $(QUAD_SDC_FUNC)
top_NETLIST  ?= $(TOP_NETLIST)
top_SDC      ?= $(TOP_SDC_FUNC)
quad_SHIFT_SDC ?= $(QUAD_SDC_SHIFT)
top_SHIFT_SDC  ?= $(TOP_SDC_SHIFT)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
QUAD_ABSTRACT := $(BUILD)/quad/abstract

results = $(BUILD)/$(1)/pnr/results/asap7/$(1)/base
stamp   = $(BUILD)/$(1)/pnr/stamps/$(2)

# the stock flow for one level, with the quad's abstract for the top
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1)/pnr \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$($(1)_NETLIST) \
	SDC_FILE=$($(1)_SDC) \
	QUAD_ABSTRACT=$(QUAD_ABSTRACT)

# Flow variables that each stage reads. The key's text stays beside it
# (stamps/STAGE.inputs), so a rerun can be traced to the input that changed.
floorplan_VARS = PLATFORM DESIGN_NAME ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
	ADDITIONAL_LEFS DONT_USE_CELLS UTILIZATION_TARGET GROWTH_ALLOWANCE QUAD_ASPECT \
	DIE_ASPECT SRAM_GAP SRAM_MARGIN CORE_MARGIN_UM STRIP_WIDTH QUAD_CHANNEL PIN_CHANNEL EDGE_MARGIN \
	MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_DISTANCE TAP_CELL_NAME \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_MASTER QUAD_MASTER FASTROUTE_TCL
scan_swap_VARS = DESIGN_NAME
global_place_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
	CELL_PAD_IN_SITES_GLOBAL_PLACEMENT DONT_BUFFER_PORTS
scan_stitch_VARS = SCAN_CHAINS SCAN_CLOCK
spares_VARS = SPARE_MIX SPARE_TIE_CELL SPARE_KEEPOUT SPARE_DENSE SPARE_PITCH QUAD_MASTER
detail_place_VARS = CELL_PAD_IN_SITES_DETAIL_PLACEMENT
cts_VARS = CORNERS HOLD_REPAIR_ARGS PORT_BUFFER_CELL SHIFT_HOLD_MARGIN SHIFT_OUTPUT_HOLD_RELIEF CTS_ARGS CAPTURE_PINS CLOCK_DELAY_CELL SRAM_CLOCK_PINS SRAM_CLOCK_INVERTER SRAM_CLOCK_TAP STATIC_PIN_TREES STATIC_PIN_SLEW_MARGIN ROOT_CLOCKS SCAN_TRUNK SCAN_TRUNK_ADJUST SKIP_CTS_REPAIR_TIMING SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	TNS_END_PERCENT SRAM_MASTER DONT_USE_CELLS
global_route_VARS = HOLD_REPAIR_ARGS GRT_REPAIR_DESIGN GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER SKIP_INCREMENTAL_REPAIR SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	MAX_REPAIR_ANTENNAS_ITER_GRT
detail_route_VARS = DETAILED_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
eco_VARS = HOLD_REPAIR_ARGS ECO_HOLD_MARGIN FILL_CELLS DONT_USE_CELLS
final_VARS = PRE_FINAL_REPORT_TCL USE_FILL GDS_ALLOW_EMPTY ADDITIONAL_GDS

floorplan_FILES = $(addprefix flow/,floorplan_$(1).tcl pins_$(1).tcl pdn_$(1).tcl pin_util.tcl \
	netlist_util.tcl tapcell.tcl $(if $(filter top,$(1)),macros_top.tcl regions_top.tcl top_plan.tcl fastroute_top.tcl)) \
	$($(1)_NETLIST) $($(1)_SDC) $(GRADE_TABLE) \
	$(if $(filter top,$(1)),$(addprefix $(QUAD_ABSTRACT)/vborx_quad,.lef _slow.lib _fast.lib))
scan_swap_FILES = flow/scan_swap.tcl flow/netlist_util.tcl $(call results,$(1))/2_4_floorplan_pdn.odb
global_place_FILES = $(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc
scan_stitch_FILES = flow/scan_stitch.tcl flow/netlist_util.tcl \
	$(call results,$(1))/3_3_place_gp_unstitched.odb
spares_FILES = flow/spares.tcl flow/netlist_util.tcl $(call results,$(1))/3_3_place_gp_stitched.odb
detail_place_FILES = $(call results,$(1))/3_3_place_gp.odb
cts_FILES = flow/cts_pre.tcl flow/static_pins.tcl flow/cts_post.tcl flow/cts_shift.tcl flow/clock_util.tcl \
	$($(1)_SDC) $($(1)_SHIFT_SDC) $(GRADE_TABLE) \
	$(call results,$(1))/3_place.odb $(call results,$(1))/3_place.sdc
global_route_FILES = flow/grt_post.tcl $(call results,$(1))/4_cts.odb $(call results,$(1))/4_cts.sdc
detail_route_FILES = $(call results,$(1))/5_1_grt.odb $(call results,$(1))/5_1_grt.sdc
eco_FILES = tools/eco.tcl tools/eco_func.tcl $($(1)_SDC) $($(1)_SHIFT_SDC) $(GRADE_TABLE) $(call results,$(1))/5_3_fillcell.odb
final_FILES = $(call results,$(1))/5_route.odb $(call results,$(1))/5_route.sdc \
	$(if $(filter top,$(1)),$(BUILD)/quad/final.gds flow/layer_rc_top.tcl)

# $(1) level, $(2) stage, $(3) the stage before, $(4) commands
define stage
$(call stamp,$(1),$(2)).key: $(if $(3),$(call stamp,$(1),$(3)).done) $(filter-out $(BUILD)/$(1)/pnr/%,$(call $(2)_FILES,$(1))) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(call $(2)_FILES,$(1)) && $(call orfs,$(1)) $(addprefix print-,$($(2)_VARS)); } \
	  | tee $$(@:.key=.inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamp,$(1),$(2)).done: $(call stamp,$(1),$(2)).key
	$(4)
	touch $$@

.PHONY: $(1)-$(subst _,-,$(2))
$(1)-$(subst _,-,$(2)): $(call stamp,$(1),$(2)).done
endef

run_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(2).tcl RUN_LOG_NAME_STEM=$(3)
# the ECO hooks call the router's own repair on routed layouts
tool_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/tools/$(2).tcl RUN_LOG_NAME_STEM=$(3)

define level
$(call stage,$(1),floorplan,,\
	$(call orfs,$(1)) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn)
$(call stage,$(1),scan_swap,floorplan,\
	$(call run_script,$(1),scan_swap,2_5_scan_swap))
$(call stage,$(1),global_place,scan_swap,\
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	mv $(call results,$(1))/3_3_place_gp.odb $(call results,$(1))/3_3_place_gp_unstitched.odb)
$(call stage,$(1),scan_stitch,global_place,\
	$(call run_script,$(1),scan_stitch,3_3_scan_stitch) && \
	mv $(call results,$(1))/3_3_place_gp.odb $(call results,$(1))/3_3_place_gp_stitched.odb)
$(call stage,$(1),spares,scan_stitch,\
	$(call run_script,$(1),spares,3_3_spares))
$(call stage,$(1),detail_place,spares,\
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
$(call stage,$(1),cts,detail_place,\
	$(call orfs,$(1)) do-4_1_cts && \
	SHIFT_SDC=$($(1)_SHIFT_SDC) $(call run_script,$(1),cts_shift,4_2_cts_shift) && \
	cp $(call results,$(1))/4_2_cts_shift.odb $(call results,$(1))/4_cts.odb)
$(call stage,$(1),global_route,cts,\
	$(call orfs,$(1)) do-5_1_grt)
$(call stage,$(1),detail_route,global_route,\
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
$(call stage,$(1),eco,detail_route,\
	$(call tool_script,$(1),eco_func,5_4_eco_func) && \
	SHIFT_SDC=$($(1)_SHIFT_SDC) $(call tool_script,$(1),eco,5_4_eco) && \
	cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb)
$(call stage,$(1),final,eco,\
	$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final.def && \
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds)

# placed layout as DEF, for the open tools and the floorplan check
$(BUILD)/$(1)/place.def: $(call stamp,$(1),detail_place).done
	ODB_FILE=$(call results,$(1))/3_place.odb DEF_FILE=$$@ \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def

$(BUILD)/$(1)/global_place.def: $(call stamp,$(1),spares).done
	ODB_FILE=$(call results,$(1))/3_3_place_gp.odb DEF_FILE=$$@ \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def_gp

# placed timing, utilization and overflow
$(BUILD)/$(1)/reports/place.rpt: $(call stamp,$(1),detail_place).done flow/report_place.tcl
	@mkdir -p $$(@D)
	REPORT_FILE=$$@ $(call run_script,$(1),report_place,3_report_place)

# flow settings that the floorplan check reads
$(BUILD)/$(1)/pnr/settings.txt: $(call stamp,$(1),floorplan).key flow/$(1)/config.mk
	$(call orfs,$(1)) $(addprefix print-,$(floorplan_VARS) SCAN_CHAINS SCAN_CLOCK MIN_CLK_ROUTING_LAYER FINAL_GROWTH) \
	  | grep -v '^make' > $$@
endef

$(foreach name,quad top,$(eval $(call level,$(name))))

# Quad abstract from the routed quad: one session a corner, from the
# constraints of its views (the mode left free, no driving cells, since the
# timing model would count the driver into every arc).
QUAD_VIEW_SDC ?= constraints/vborx_quad_views.sdc

$(QUAD_ABSTRACT)/vborx_quad_%.lib: $(call stamp,quad,final).done $(QUAD_VIEW_SDC) $(GRADE_TABLE) flow/abstract.tcl
	VIEW_SDC=$(CURDIR)/$(QUAD_VIEW_SDC) ABSTRACT_DIR=$(QUAD_ABSTRACT) \
	  $(call run_script,quad,abstract,6_abstract_$*) CORNERS=$*

$(QUAD_ABSTRACT)/vborx_quad.lef: $(QUAD_ABSTRACT)/vborx_quad_slow.lib

.PHONY: quad-abstract
quad-abstract: $(addprefix $(QUAD_ABSTRACT)/vborx_quad,.lef _slow.lib _fast.lib _typical.lib)

# short names
$(foreach name,quad top,$(eval .PHONY: $(name)-def $(name)-report $(name)-picture))
$(foreach name,quad top,$(eval $(name)-def: $(BUILD)/$(name)/place.def))
$(foreach name,quad top,$(eval $(name)-report: $(BUILD)/$(name)/reports/place.rpt))
$(foreach name,quad top,$(eval $(name)-picture: $(BUILD)/$(name)/place.png))
$(foreach name,quad top,$(eval .PHONY: $(name)-final-picture))
$(foreach name,quad top,$(eval $(name)-final-picture: $(BUILD)/$(name)/final.png))

# pictures with the open tool, which reads the DEF
picture_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(BUILD)/quad/place.png: $(BUILD)/quad/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(picture_lefs)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  $(VIEWER_EXE) -no_splash -exit flow/picture.tcl

$(BUILD)/top/place.png: $(BUILD)/top/place.def flow/picture.tcl $(QUAD_ABSTRACT)/vborx_quad.lef
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ $(VIEWER_EXE) -no_splash -exit flow/picture.tcl

# routed layouts, with the clock nets drawn
$(BUILD)/quad/final.png: $(call stamp,quad,final).done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(picture_lefs)" PICTURE_CLOCKS=1 \
	  PICTURE_DEF=$(BUILD)/quad/final.def PICTURE_PNG=$@ $(VIEWER_EXE) -no_splash -exit flow/picture.tcl

$(BUILD)/top/final.png: $(call stamp,top,final).done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" PICTURE_CLOCKS=1 \
	  PICTURE_DEF=$(BUILD)/top/final.def PICTURE_PNG=$@ $(VIEWER_EXE) -no_splash -exit flow/picture.tcl

# floorplan and scan check, on the DEF in the open tool
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(BUILD)/$(1)/pnr/settings.txt CHECK_STAGE=$(3) \
	UNSCANNED_FILE=$(if $(filter top,$(1)),$(TOP_UNSCANNED)) \
	CHECK_LEFS="$(picture_lefs) $(if $(filter top,$(1)),$(QUAD_ABSTRACT)/vborx_quad.lef)" \
	$(VIEWER_EXE) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:
