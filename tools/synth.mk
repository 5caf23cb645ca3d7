# Synthesis and equivalence of both levels (make include, from the project's root)
#
#   make synth-quad [LANES_PER_QUAD=n]   $(BUILD)/quad/synth.v
#   make synth-top                       $(BUILD)/top/synth.v, with the quad a black box
#   make synth-counts                    cell counts of both
#   make eqcheck-quad, eqcheck-top       each netlist proved against its RTL
#
# LANES_PER_QUAD left empty keeps the RTL's own value, which sign-off reads.

BUILD          ?= $(CURDIR)/build
LANES_PER_QUAD ?=
ASAP7_LIB_DIR  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_RTL := $(filter-out rtl/fakeregfile_64x64.sv,$(sort $(wildcard rtl/*.sv)))

# what the flow takes
QUAD_NETLIST   := $(BUILD)/quad/synth.v
TOP_NETLIST    := $(BUILD)/top/synth.v
QUAD_SDC_FUNC  := $(CURDIR)/constraints/vborx_quad_func.sdc
QUAD_SDC_SHIFT := $(CURDIR)/constraints/vborx_quad_shift.sdc
TOP_SDC_FUNC   := $(CURDIR)/constraints/vborx_func.sdc
TOP_SDC_SHIFT  := $(CURDIR)/constraints/vborx_shift.sdc
# every constraint file reads its clocks and bounds from the grade table
GRADE_TABLE    := $(CURDIR)/constraints/grades.tcl

synth_module_quad := vborx_quad
synth_module_top  := vborx

.PHONY: synth synth-quad synth-top synth-counts eqcheck-quad eqcheck-top

synth: synth-quad synth-top
synth-quad: $(QUAD_NETLIST)
synth-top: $(TOP_NETLIST)

$(QUAD_NETLIST): $(QUAD_SDC_FUNC) $(GRADE_TABLE)
$(TOP_NETLIST): $(TOP_SDC_FUNC) $(GRADE_TABLE)

$(BUILD)/%/synth.v: tools/synth.tcl $(SYNTH_RTL)
	rm -rf $(BUILD)/$*/stages
	mkdir -p $(BUILD)/$*
	gatesyn tools/synth.tcl $(synth_module_$*) "$(LANES_PER_QUAD)" $(BUILD)/$* > $(BUILD)/$*/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$*/synth.log
	@tr '\n' ' ' < $(BUILD)/$*/counts.txt; echo

synth-counts:
	@for level in quad top; do \
	  test -f $(BUILD)/$$level/counts.txt || { echo "$$level: not synthesized"; exit 1; }; \
	  tr '\n' ' ' < $(BUILD)/$$level/counts.txt; echo; \
	done

# equivalence
# eqcheck refuses links in its paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down. Where the
# reference holds x, an x may take either value.
EQ_LIBERTY := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
eq_clocks_quad := qclk
eq_clocks_top  := qclk0, qclk1, qclk2, qclk3, cclk, aclk, mclk, tclk

eqcheck-quad: $(QUAD_NETLIST)
	$(call eqcheck,quad)
eqcheck-top: $(TOP_NETLIST)
	$(call eqcheck,top)

define eqcheck
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	cp -r $(addprefix $(BUILD)/$(1)/,synth.v reference.v reference.v.boxes stages) $(BUILD)/$(1)/eqcheck/in/
	sed -e "s|@TOP@|$(synth_module_$(1))|" \
	    -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(eq_clocks_$(1))|" \
	    -e "s|@GOLDEN_X@|$$(grep -qs '^x ' $(BUILD)/$(1)/reference.findings && echo dont_care || echo free)|" \
	    tools/eqcheck/job.yaml.in > $(BUILD)/$(1)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -5 eqcheck.out; exit $$status
endef
comma := ,

include tools/eqcheck.mk
