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
BUILD      ?= $(CURDIR)/build

# netlists and functional constraints, as the synthesis include names them
quad_NETLIST ?= $(QUAD_NETLIST)
quad_SDC     ?= $(QUAD_SDC_FUNC)
top_NETLIST  ?= $(TOP_NETLIST)
top_SDC      ?= $(TOP_SDC_FUNC)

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
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER SRAM_MASTER QUAD_MASTER
scan_swap_VARS = DESIGN_NAME
global_place_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
	CELL_PAD_IN_SITES_GLOBAL_PLACEMENT DONT_BUFFER_PORTS
scan_stitch_VARS = SCAN_CHAINS SCAN_CLOCK
detail_place_VARS = SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CELL_PAD_IN_SITES_DETAIL_PLACEMENT

floorplan_FILES = $(addprefix flow/,floorplan_$(1).tcl pins_$(1).tcl pdn_$(1).tcl pin_util.tcl \
	netlist_util.tcl tapcell.tcl $(if $(filter top,$(1)),macros_top.tcl regions_top.tcl top_plan.tcl)) \
	$($(1)_NETLIST) $($(1)_SDC) \
	$(if $(filter top,$(1)),$(addprefix $(QUAD_ABSTRACT)/vborx_quad,.lef _slow.lib _fast.lib))
scan_swap_FILES = flow/scan_swap.tcl flow/netlist_util.tcl $(call results,$(1))/2_4_floorplan_pdn.odb
global_place_FILES = $(call results,$(1))/2_floorplan.odb $(call results,$(1))/2_floorplan.sdc
scan_stitch_FILES = flow/scan_stitch.tcl flow/netlist_util.tcl \
	$(call results,$(1))/3_3_place_gp_unstitched.odb
detail_place_FILES = $(call results,$(1))/3_3_place_gp.odb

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
	$(call run_script,$(1),scan_stitch,3_3_scan_stitch))
$(call stage,$(1),detail_place,scan_stitch,\
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# placed layout as DEF, for the open tools and the floorplan check
$(BUILD)/$(1)/place.def: $(call stamp,$(1),detail_place).done
	ODB_FILE=$(call results,$(1))/3_place.odb DEF_FILE=$$@ \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def

$(BUILD)/$(1)/global_place.def: $(call stamp,$(1),scan_stitch).done
	ODB_FILE=$(call results,$(1))/3_3_place_gp.odb DEF_FILE=$$@ \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def_gp

# placed timing, utilization and overflow
$(BUILD)/$(1)/reports/place.rpt: $(call stamp,$(1),detail_place).done flow/report_place.tcl
	@mkdir -p $$(@D)
	REPORT_FILE=$$@ $(call run_script,$(1),report_place,3_report_place)

# flow settings that the floorplan check reads
$(BUILD)/$(1)/pnr/settings.txt: $(call stamp,$(1),floorplan).key
	$(call orfs,$(1)) $(addprefix print-,$(floorplan_VARS) SCAN_CHAINS SCAN_CLOCK MIN_CLK_ROUTING_LAYER) \
	  | grep -v '^make' > $$@
endef

$(foreach name,quad top,$(eval $(call level,$(name))))

# Quad abstract: one session a corner, from an SDC without driving cells,
# because the timing model would count the driver into every arc.
$(call results,quad)/3_place_abstract.sdc: $(call stamp,quad,detail_place).done
	grep -v '^set_driving_cell' $(call results,quad)/3_place.sdc > $@

$(QUAD_ABSTRACT)/vborx_quad_%.lib: $(call results,quad)/3_place_abstract.sdc flow/abstract.tcl
	ABSTRACT_DIR=$(QUAD_ABSTRACT) $(call run_script,quad,abstract,3_abstract_$*) CORNERS=$*

$(QUAD_ABSTRACT)/vborx_quad.lef: $(QUAD_ABSTRACT)/vborx_quad_slow.lib

.PHONY: quad-abstract
quad-abstract: $(addprefix $(QUAD_ABSTRACT)/vborx_quad,.lef _slow.lib _fast.lib _typical.lib)

# short names
$(foreach name,quad top,$(eval .PHONY: $(name)-def $(name)-report $(name)-picture))
$(foreach name,quad top,$(eval $(name)-def: $(BUILD)/$(name)/place.def))
$(foreach name,quad top,$(eval $(name)-report: $(BUILD)/$(name)/reports/place.rpt))
$(foreach name,quad top,$(eval $(name)-picture: $(BUILD)/$(name)/place.png))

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

# floorplan and scan check, on the DEF in the open tool
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SETTINGS=$(BUILD)/$(1)/pnr/settings.txt \
	CHECK_LEFS="$(picture_lefs) $(if $(filter top,$(1)),$(QUAD_ABSTRACT)/vborx_quad.lef)" \
	$(VIEWER_EXE) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: FORCE
FORCE:
