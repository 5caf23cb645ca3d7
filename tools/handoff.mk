# Hand-off views of both levels for chip integration (make include, from the
# project's root, after the ECO's), each in build/handoff/LEVEL:
#
#   make handoff        GDS, LEF, Liberty at SS TT FF, netlist, SPEF, SDC
#
# The views are of what is released: the quad of release 1.2, which the top
# places four times, and the top after the released metal-only ECO, from
# its routed DEF and GDS. laypnr writes the netlists and timing views. The
# quad's LEF and Liberty are its abstract, as the top reads it; the top's
# are written here. The SPEF is sign-off's extraction of the released
# configuration, so make handoff runs after make signoff.

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

handoff_design_quad := vborx_quad
handoff_design_top  := vborx
handoff_base = $(HANDOFF)/$(1)/$(handoff_design_$(1))
handoff_files = $(addprefix $(call handoff_base,$(1)),.gds .lef .v \
	_slow.lib _typical.lib _fast.lib _SS.spef _TT.spef _FF.spef _func.sdc _shift.sdc) \
	$(HANDOFF)/$(1)/grades.tcl

# released layout of each level: DEF, GDS, the step that made them, and
# the sign-off folder whose extraction the SPEF is; the quad's abstract as
# the top was built on it, the routed top's constraints and each level's
# constraint files (% for the mode). The 1.1 GHz grade's hand-off
# (mk/g11_handoff.mk) sets these on a second make's command line.
handoff_def_quad     := $(BUILD)/quad/final.def
handoff_gds_quad     := $(BUILD)/quad/final.gds
handoff_made_quad    := $(call stamp,quad,final).done
handoff_signoff_quad := $(BUILD)/signoff/vborx_quad
handoff_def_top      := $(ECO_DIR)/final.def
handoff_gds_top      := $(ECO_DIR)/final.gds
handoff_made_top     := $(call eco_stamp,gds).done $(call eco_stamp,release).done
handoff_signoff_top  := $(BUILD)/signoff/vborx_eco
handoff_quad_views   := $(QUAD_ABSTRACT)
handoff_top_sdc      := $(call results,top)/6_final.sdc
handoff_top_sdc_made := $(call stamp,top,final).done
handoff_sdc_quad     := constraints/vborx_quad_%.sdc
handoff_sdc_top      := constraints/vborx_%.sdc
handoff_lefs_quad    := $(picture_lefs)
handoff_lefs_top     := $(picture_lefs) $(handoff_quad_views)/vborx_quad.lef

.PHONY: handoff handoff-quad handoff-top
handoff: handoff-quad handoff-top
handoff-quad: $(call handoff_files,quad)
handoff-top: $(call handoff_files,top)

define handoff_level
$(call handoff_base,$(1)).gds: $(handoff_made_$(1))
	@mkdir -p $$(@D)
	cp $(handoff_gds_$(1)) $$@

# netlist of the released DEF, scan chains included
$(call handoff_base,$(1)).v: $(handoff_made_$(1)) scripts/handoff_netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	NETLIST_LEFS="$(handoff_lefs_$(1))" NETLIST_DEF=$(handoff_def_$(1)) NETLIST_FILE=$$@ \
	  $(PNR_EXE) -no_splash -threads 1 -exit scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/netlist.log; rm -f $$@; exit 1; }

# Parasitics as sign-off extracted them from this layout, one file a corner.
# A set older than the layout belongs to another build, so it is refused.
$(call handoff_base,$(1))_%.spef: $(handoff_made_$(1))
	@mkdir -p $$(@D)
	@spef=$(handoff_signoff_$(1))/parasitics/$$*.spef; \
	  test -f $$$$spef || { echo "no $$$$spef: make signoff extracts it"; exit 1; }; \
	  test $$$$spef -nt $(handoff_def_$(1)) || { echo "$$$$spef is older than the layout"; exit 1; }; \
	  echo "cp $$$$spef $$@"; cp $$$$spef $$@

# the constraint files read the grade table from their own folder
$(call handoff_base,$(1))_%.sdc: $(handoff_sdc_$(1)) $(HANDOFF)/$(1)/grades.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/grades.tcl: constraints/grades.tcl
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,quad top,$(eval $(call handoff_level,$(level))))

# quad: the abstract that the top was built on
$(addprefix $(HANDOFF)/quad/vborx_quad,.lef _slow.lib _typical.lib _fast.lib): $(HANDOFF)/quad/%: $(handoff_quad_views)/%
	@mkdir -p $(@D)
	cp $< $@

# Top: one session a corner, from the released DEF and the final SDC
# without driving cells, as for the quad, and on sign-off's parasitics of
# that corner. The sessions keep their logs in a work folder of their own,
# away from the layout's.
# The flow never loads the top at the typical corner, so its libraries are
# named here, with the quad's typical view.
$(HANDOFF_WORK)/top/6_final_abstract.sdc: $(handoff_top_sdc_made)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(handoff_top_sdc) > $@

top_typical_libs = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
	$(handoff_quad_views)/vborx_quad_typical.lib

handoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

$(HANDOFF)/top/vborx_%.lib: $(HANDOFF_WORK)/top/6_final_abstract.sdc scripts/handoff_views.tcl $(handoff_made_top) \
		$(handoff_quad_views)/vborx_quad_%.lib $(addprefix $(call handoff_base,top)_,SS.spef TT.spef FF.spef)
	@mkdir -p $(@D)
	VIEW_LEFS="$(handoff_lefs_top)" VIEW_DEF=$(handoff_def_top) VIEW_SDC=$< VIEW_DIR=$(@D) \
	  VIEW_SPEF=$(call handoff_base,top)_$(call handoff_corner,$*).spef \
	  $(call orfs,top) WORK_HOME=$(HANDOFF_WORK)/top QUAD_ABSTRACT=$(handoff_quad_views) CORNERS=$* \
	  $(if $(filter typical,$*),'TYPICAL_LIB_FILES=$(top_typical_libs)') \
	  run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$*

$(HANDOFF)/top/vborx.lef: $(HANDOFF)/top/vborx_slow.lib

# The top's hand-off netlist proved equal to the patched synthesis, as
# eco-equiv proves the ECO's buffered DEF, with the spare flops that hold
# new registers renamed and the scan outputs dropped.
.PHONY: handoff-netlist-proof handoff-netlist-proof-bad
handoff-netlist-proof: $(call handoff_base,top).v $(call eco_stamp,equiv).done
	$(call eco_eqcheck,,$(HANDOFF)/checks/netlist_proof,,$(realpath $(call handoff_base,top).v))
	@test "$$(cat $(HANDOFF)/checks/netlist_proof/status)" = 0 \
	  || { echo "handoff-netlist-proof: FAIL (exit $$(cat $(HANDOFF)/checks/netlist_proof/status))"; exit 1; }
	@echo "handoff-netlist-proof: $(call handoff_base,top).v equals the patched synthesis"

# release 1.2's netlist, which lacks the patch: only a proof of difference
# (exit 1) counts
handoff-netlist-proof-bad: $(HANDOFF)/checks/bad/release_1_2/vborx.v $(call eco_stamp,equiv).done
	$(call eco_eqcheck,,$(HANDOFF)/checks/netlist_proof_bad,,$(realpath $<))
	@if [ "$$(cat $(HANDOFF)/checks/netlist_proof_bad/status)" = 1 ]; then \
	  echo "handoff-netlist-proof-bad: release 1.2's netlist differs from the patched synthesis, as it must"; \
	else echo "handoff-netlist-proof-bad: FAIL (exit $$(cat $(HANDOFF)/checks/netlist_proof_bad/status), a difference was expected)"; exit 1; fi

# Release 1.2's top views, for the damaged cases of the release checks:
# its GDS, the netlist of its DEF, its sign-off parasitics and a slow view
# from its DEF
HANDOFF_OLD := $(HANDOFF)/checks/bad/release_1_2

$(HANDOFF_OLD)/vborx.v: $(call stamp,top,final).done scripts/handoff_netlist.tcl
	@mkdir -p $(@D)/work
	NETLIST_LEFS="$(handoff_lefs_top)" NETLIST_DEF=$(BUILD)/top/final.def NETLIST_FILE=$@ \
	  $(PNR_EXE) -no_splash -threads 1 -exit scripts/handoff_netlist.tcl > $(@D)/work/netlist.log 2>&1 \
	  || { tail -5 $(@D)/work/netlist.log; rm -f $@; exit 1; }

$(HANDOFF_OLD)/vborx_slow.lib: $(HANDOFF_WORK)/top/6_final_abstract.sdc scripts/handoff_views.tcl $(call stamp,top,final).done
	@mkdir -p $(@D)
	@spef=$(BUILD)/signoff/vborx/parasitics/SS.spef; test -f $$spef || { echo "no $$spef: make signoff extracts it"; exit 1; }
	for corner in SS TT FF; do cp $(BUILD)/signoff/vborx/parasitics/$$corner.spef $(@D)/vborx_$$corner.spef; done
	cp $(BUILD)/top/final.gds $(@D)/vborx.gds
	VIEW_LEFS="$(handoff_lefs_top)" VIEW_DEF=$(BUILD)/top/final.def VIEW_SDC=$< VIEW_DIR=$(@D) \
	  VIEW_SPEF=$(@D)/vborx_SS.spef \
	  $(call orfs,top) WORK_HOME=$(@D)/work CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_slow
