# Hand-off views of both levels for chip integration (make include, from the
# project's root), each in build/handoff/LEVEL:
#
#   make handoff        GDS, LEF, Liberty at SS TT FF, netlist, SPEF, SDC
#
# Everything comes from the final routed databases of the laypnr flow, which
# only laypnr reads. The quad's LEF and Liberty are its abstract, as the top
# reads it; the top's are written here. The SPEF is sign-off's extraction,
# so make handoff runs after make signoff.

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

handoff_design_quad := vborx_quad
handoff_design_top  := vborx
handoff_base = $(HANDOFF)/$(1)/$(handoff_design_$(1))
handoff_files = $(addprefix $(call handoff_base,$(1)),.gds .lef .v \
	_slow.lib _typical.lib _fast.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc)

.PHONY: handoff handoff-quad handoff-top
handoff: handoff-quad handoff-top
handoff-quad: $(call handoff_files,quad)
handoff-top: $(call handoff_files,top)

define handoff_level
$(call handoff_base,$(1)).gds: $(call stamp,$(1),final).done
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

# netlist of the final database, scan chains included
$(call handoff_base,$(1)).v: $(call stamp,$(1),final).done
	@mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.v $$@

# Parasitics as sign-off extracted them from this layout, one file a corner.
# A set older than the layout belongs to another build, so it is refused.
$(call handoff_base,$(1))_%.spef: $(call stamp,$(1),final).done
	@mkdir -p $$(@D)
	@spef=$(BUILD)/signoff/$(handoff_design_$(1))/parasitics/$$*.spef; \
	  test -f $$$$spef || { echo "no $$$$spef: make signoff extracts it"; exit 1; }; \
	  test $$$$spef -nt $(BUILD)/$(1)/final.def || { echo "$$$$spef is older than the layout"; exit 1; }; \
	  echo "cp $$$$spef $$@"; cp $$$$spef $$@

$(call handoff_base,$(1))_%.sdc: constraints/$(handoff_design_$(1))_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,quad top,$(eval $(call handoff_level,$(level))))

# quad: the abstract that the top was built on
$(addprefix $(HANDOFF)/quad/vborx_quad,.lef _slow.lib _typical.lib _fast.lib): $(HANDOFF)/quad/%: $(QUAD_ABSTRACT)/%
	@mkdir -p $(@D)
	cp $< $@

# Top: one session a corner, from the final SDC without driving cells, as
# for the quad, and on sign-off's parasitics of that corner. The sessions
# keep their logs in a work folder of their own, away from the layout's.
# The flow never loads the top at the typical corner, so its libraries are
# named here, with the quad's typical view.
$(HANDOFF_WORK)/top/6_final_abstract.sdc: $(call stamp,top,final).done
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(call results,top)/6_final.sdc > $@

top_typical_libs = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(QUAD_ABSTRACT)/vborx_quad_typical.lib

handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

$(HANDOFF)/top/vborx_%.lib: $(HANDOFF_WORK)/top/6_final_abstract.sdc scripts/handoff_views.tcl \
		$(QUAD_ABSTRACT)/vborx_quad_%.lib $(addprefix $(call handoff_base,top)_,SS.spef TT.spef FF.spef)
	@mkdir -p $(@D)
	VIEW_ODB=$(call results,top)/6_final.odb VIEW_SDC=$< VIEW_DIR=$(@D) \
	  VIEW_SPEF=$(call handoff_base,top)_$(call handoff_corner,$*).spef \
	  $(call orfs,top) WORK_HOME=$(HANDOFF_WORK)/top CORNERS=$* \
	  $(if $(filter typical,$*),'TYPICAL_LIB_FILES=$(top_typical_libs)') \
	  run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$*

$(HANDOFF)/top/vborx.lef: $(HANDOFF)/top/vborx_slow.lib
