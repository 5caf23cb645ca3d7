# The 1.1 GHz grade, synthesized by gatesyn and laid out by laypnr in the
# grade's own build folder (make include, from the project's root)
#
#   make g11-quad-synth, g11-top-synth    the grade's netlists
#   make g11-quad-place, g11-top-place    placed, with the placement reports
#   make g11-quad-abstract                the quad routed and abstracted, for the top
#   make g11-top-cts                      the top's clock tree
#   make g11-check-quad, g11-check-top    the floorplan check of each level, and the
#                                         top's pins against release 1.2's
#
# The layout stages are the 1.0 GHz flow's own, run by a second make on the
# grade's folder, netlists and constraints.

G11_DIR    ?= $(BUILD)/g11/layout
G11_CORES  ?= 6
G11_SOURCE ?= $(BUILD)/g11/src

g11_stamp = $(G11_DIR)/stamps/$(1)

define g11_key
	@mkdir -p $(@D)
	@sha256sum $(1) | tee $(@:.key=.inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# constraints: the grade's own, which read the grade table beside them
G11_QUAD_SDC       ?= constraints/vborx_quad_func_g11.sdc
G11_TOP_SDC        ?= constraints/vborx_func_g11.sdc
G11_QUAD_VIEW_SDC  ?= constraints/vborx_quad_views_g11.sdc
G11_QUAD_SHIFT_SDC ?= constraints/vborx_quad_shift_g11.sdc
G11_TOP_SHIFT_SDC  ?= constraints/vborx_shift_g11.sdc

.PHONY: g11-constraints
g11-constraints: $(G11_QUAD_SDC) $(G11_TOP_SDC) $(G11_QUAD_VIEW_SDC) $(G11_QUAD_SHIFT_SDC) $(G11_TOP_SHIFT_SDC)

# synthesis
# tools/synth.tcl finds the RTL and its constraints beside its own folder,
# so a copy of it runs in a folder that holds the grade's RTL and the
# grade's constraints under the 1.0 GHz names. The thread count differs, and
# the quad is built at high effort.
g11_module_quad := vborx_quad
g11_module_top  := vborx

# At medium effort the grade quad came to 1,313.8 um2, over release 1.2's
# 1,310.1 that bounds it. High effort gave 1,270.6 um2 with the same worst
# path (wr_en, 32 ps short by the estimate) in 7 s.
g11_synth_options_quad := -effort high
g11_synth_options_top  :=
g11_sdc_quad     = $(G11_QUAD_SDC)
g11_sdc_top      = $(G11_TOP_SDC)

g11_sdc_table    = $(wildcard $(dir $(G11_QUAD_SDC))grades.tcl)

define g11_synth
$(call g11_stamp,$(1)_synth).key: $(g11_sdc_$(1)) FORCE
	@test -d $(G11_SOURCE)/rtl || { echo "g11-$(1)-synth: $(G11_SOURCE)/rtl is missing"; exit 1; }
	$$(call g11_key,tools/synth.tcl tools/g11_flow.mk $(g11_sdc_$(1)) $$(g11_sdc_table) \
	  $$(sort $$(wildcard $(G11_SOURCE)/rtl/*.sv)))

$(call g11_stamp,$(1)_synth).done: $(call g11_stamp,$(1)_synth).key
	rm -rf $(G11_DIR)/$(1)/synth_root $(G11_DIR)/$(1)/stages
	mkdir -p $(G11_DIR)/$(1)/synth_root/tools $(G11_DIR)/$(1)/synth_root/constraints
	sed -e 's/^set_thread_count .*/set_thread_count $(G11_CORES)/' \
	  -e 's/^synthesize /synthesize $(g11_synth_options_$(1)) /' tools/synth.tcl \
	  > $(G11_DIR)/$(1)/synth_root/tools/synth.tcl
	@grep -q '^synthesize $(g11_synth_options_$(1)) *-stages' $(G11_DIR)/$(1)/synth_root/tools/synth.tcl \
	  || { echo "g11-$(1)-synth: the synthesis line of tools/synth.tcl was not found"; exit 1; }
	ln -s $$(realpath $(G11_SOURCE))/rtl $(G11_DIR)/$(1)/synth_root/rtl
	cp $(g11_sdc_$(1)) $(G11_DIR)/$(1)/synth_root/constraints/$(g11_module_$(1))_func.sdc
	$$(if $$(g11_sdc_table),cp $$(g11_sdc_table) $(G11_DIR)/$(1)/synth_root/constraints/)
	gatesyn $(G11_DIR)/$(1)/synth_root/tools/synth.tcl $(g11_module_$(1)) "" $(G11_DIR)/$(1) \
	  > $(G11_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(G11_DIR)/$(1)/synth.log; exit 1; }
	@! grep 'SDC-002' $(G11_DIR)/$(1)/synth.log || { echo "g11-$(1)-synth: a constraint was not applied"; exit 1; }
	@grep -h 'FLOW-04' $(G11_DIR)/$(1)/synth.log
	@tr '\n' ' ' < $(G11_DIR)/$(1)/counts.txt; echo
	touch $$@

.PHONY: g11-$(1)-synth
g11-$(1)-synth: $(call g11_stamp,$(1)_synth).done
endef

$(foreach name,quad top,$(eval $(call g11_synth,$(name))))

# layout
# A second make runs the 1.0 GHz stages with the grade's folder, netlists,
# constraints and settings (flow/g11/). Its netlists and the quad's abstract
# are made here, so it is told never to remake them (-o): the 1.0 GHz
# synthesis rule would otherwise rebuild a netlist from rtl/.
include flow/g11/settings.mk

g11_view_sdc = $(patsubst $(CURDIR)/%,%,$(abspath $(G11_QUAD_VIEW_SDC)))
g11_abstract = $(addprefix $(G11_DIR)/quad/abstract/vborx_quad,.lef _slow.lib _fast.lib _typical.lib)

g11_layout = $(MAKE) --no-print-directory BUILD=$(G11_DIR) G11_DIR=$(G11_DIR) PNR_CORES=$(G11_CORES) \
	QUAD_SDC_FUNC=$(abspath $(G11_QUAD_SDC)) TOP_SDC_FUNC=$(abspath $(G11_TOP_SDC)) \
	QUAD_SDC_SHIFT=$(abspath $(G11_QUAD_SHIFT_SDC)) TOP_SDC_SHIFT=$(abspath $(G11_TOP_SHIFT_SDC)) QUAD_VIEW_SDC=$(g11_view_sdc) \
	-o $(G11_DIR)/quad/synth.v -o $(G11_DIR)/top/synth.v \
	$(if $(filter top,$(1)),$(addprefix -o ,$(g11_abstract))) $(G11_$(1)_SETTINGS)

# The grade's settings and hooks are in no stage's key, so a change of
# theirs removes every stage's key of the level, and every stage is redone.
define g11_level
$(call g11_stamp,$(1)_settings).key: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(G11_$(1)_SETTINGS)' && sha256sum $(G11_$(1)_FILES); } | tee $$(@:.key=.inputs) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call g11_stamp,$(1)_settings).done: $(call g11_stamp,$(1)_settings).key
	rm -f $(G11_DIR)/$(1)/pnr/stamps/*.key
	touch $$@

.PHONY: g11-$(1)-place
g11-$(1)-place: $(call g11_stamp,$(1)_synth).done $(call g11_stamp,$(1)_settings).done g11-constraints \
		$(if $(filter top,$(1)),g11-quad-abstract)
	$$(call g11_layout,$(1)) $(1)-detail-place $(G11_DIR)/$(1)/reports/place.rpt \
	  $(G11_DIR)/$(1)/reports/paths_func.rpt $(G11_DIR)/$(1)/reports/paths_shift.rpt \
	  $(if $(filter top,$(1)),$(G11_DIR)/top/reports/paths_func_propagated.rpt)
endef

$(foreach name,quad top,$(eval $(call g11_level,$(name))))

# the quad routed and abstracted, for the top's timing
.PHONY: g11-quad-abstract
g11-quad-abstract: g11-quad-place
	$(call g11_layout,quad) quad-final quad-abstract \
	  $(G11_DIR)/quad/reports/routed_paths_func.rpt $(G11_DIR)/quad/reports/routed_paths_shift.rpt

# Placed paths by class in both modes, run by the second make alone, where
# BUILD is the grade's folder
ifeq ($(abspath $(BUILD)),$(abspath $(G11_DIR)))
g11_mode_sdc_quad_func  = $(QUAD_SDC_FUNC)
g11_mode_sdc_top_func   = $(TOP_SDC_FUNC)
g11_mode_sdc_quad_shift = $(QUAD_SDC_SHIFT)
g11_mode_sdc_top_shift  = $(TOP_SDC_SHIFT)

define g11_paths
$(BUILD)/$(1)/reports/paths_$(2).rpt: $(call stamp,$(1),detail_place).done flow/g11/report_paths.tcl
	@mkdir -p $$(@D)
	PATHS_REPORT=$$@ PATHS_MODE=$(2) PATHS_SDC=$(g11_mode_sdc_$(1)_$(2)) \
	  $(call run_script,$(1),g11/report_paths,3_paths_$(2))
endef

$(foreach name,quad top,$(foreach mode,func shift,$(eval $(call g11_paths,$(name),$(mode)))))

# The top's AFE inputs are timed from its clock pins, through the strip's
# clock buffer and root mux to the quad, whose own insertion its timing
# model holds. Their placed slack is read again with the clocks propagated
# through the cells already on those nets. The other classes of this report
# mean nothing, since their clocks have no tree yet.
$(BUILD)/top/reports/paths_func_propagated.rpt: $(BUILD)/top/reports/paths_func.rpt
	PATHS_REPORT=$@ PATHS_MODE=func PATHS_SDC=$(g11_mode_sdc_top_func) PATHS_TREE=1 \
	  $(call run_script,top,g11/report_paths,3_paths_propagated)

# the same on the routed layouts, with the flow's extraction (the quad's at
# the slow corner)
g11_routed_spef_quad = $(call results,quad)/6_abstract_slow.spef
g11_routed_spef_top  = $(call results,top)/6_final.spef

define g11_routed_paths
$(BUILD)/$(1)/reports/routed_paths_$(2).rpt: $(call stamp,$(1),final).done flow/g11/report_paths.tcl
	@mkdir -p $$(@D)
	PATHS_REPORT=$$@ PATHS_MODE=$(2) PATHS_SDC=$(g11_mode_sdc_$(1)_$(2)) PATHS_ODB=6_final.odb \
	  PATHS_SPEF=$(g11_routed_spef_$(1)) $(call run_script,$(1),g11/report_paths,6_paths_$(2))
endef

$(foreach name,quad top,$(foreach mode,func shift,$(eval $(call g11_routed_paths,$(name),$(mode)))))

# the same on the top's clock tree, with wires estimated
define g11_tree_paths
$(BUILD)/top/reports/cts_paths_$(1).rpt: $(call stamp,top,cts).done flow/g11/report_paths.tcl
	@mkdir -p $$(@D)
	PATHS_REPORT=$$@ PATHS_MODE=$(1) PATHS_SDC=$(g11_mode_sdc_top_$(1)) PATHS_ODB=4_cts.odb PATHS_TREE=1 \
	  $(call run_script,top,g11/report_paths,4_paths_$(1))
endef

$(foreach mode,func shift,$(eval $(call g11_tree_paths,$(mode))))

# the floorplan check of each level, placed and final
.PHONY: g11-inner-check-quad-place g11-inner-check-quad-final g11-inner-check-top-place \
	g11-inner-check-top-final
g11-inner-check-quad-place: $(BUILD)/quad/place.def $(BUILD)/quad/pnr/settings.txt
	$(call check_floorplan,quad,$<,place)
g11-inner-check-quad-final: $(BUILD)/quad/pnr/settings.txt
	$(call check_floorplan,quad,$(BUILD)/quad/final.def,final)
g11-inner-check-top-place: $(BUILD)/top/place.def $(BUILD)/top/pnr/settings.txt
	$(call check_floorplan,top,$<,place)
g11-inner-check-top-final: $(BUILD)/top/pnr/settings.txt
	$(call check_floorplan,top,$(BUILD)/top/final.def,final)
endif

# the top's clock tree, for the paths that are timed from pins
.PHONY: g11-top-cts
g11-top-cts: g11-top-place
	$(call g11_layout,top) top-cts $(G11_DIR)/top/reports/cts_paths_func.rpt $(G11_DIR)/top/reports/cts_paths_shift.rpt

# the top routed, with its paths by class and its floorplan check
.PHONY: g11-top-final
g11-top-final: g11-top-cts
	$(call g11_layout,top) top-final $(G11_DIR)/top/reports/routed_paths_func.rpt \
	  $(G11_DIR)/top/reports/routed_paths_shift.rpt g11-inner-check-top-final
	$(MAKE) --no-print-directory check-pins PINS_DEF=$(G11_DIR)/top/final.def

.PHONY: g11-check-quad g11-check-top
g11-check-quad: g11-quad-abstract
	$(call g11_layout,quad) g11-inner-check-quad-place g11-inner-check-quad-final
g11-check-top: g11-top-place
	$(call g11_layout,top) g11-inner-check-top-place
	$(MAKE) --no-print-directory check-pins PINS_DEF=$(G11_DIR)/top/place.def

# the grade top's trees below their root muxes, estimated and routed with
# sign-off's parasitics, from which the grade's scan trunk is aimed
.PHONY: g11-top-clock-excess
g11-top-clock-excess:
	$(call g11_layout,top) top-clock-excess \
	  EXCESS_SIGNOFF_SPEF=$(abspath $(G11_SIGNOFF_OUT))/vborx_g11/parasitics/SS.spef
