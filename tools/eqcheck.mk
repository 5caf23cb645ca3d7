# Equivalence of the quad's last netlist in CI, global placement with the
# scan chains stitched and the spare cells in, against the RTL (make include, from the project's root)
#
#   make eqcheck-quad-placed       the stitched netlist proved against the RTL
#   make eqcheck-quad-placed-bad   passes only if the proof fails on a copy
#                                  with one gate changed
#
# The flow's stage targets and paths come from flow.mk, which is read after
# this file, so they appear only in prerequisites by name and in recipes.
# When CI takes the quad further, the stage and its database below follow.

PLACED_STAGE   := quad-spares
PLACED_DB_FILE := 3_3_place_gp.odb
PLACED_EQ_DIR  := $(BUILD)/quad/eqcheck_placed
PLACED_NETLIST := $(BUILD)/quad/global_place.v

.PHONY: eqcheck-quad-placed eqcheck-quad-placed-bad

eqcheck-quad-placed: $(PLACED_STAGE) $(QUAD_NETLIST)
	$(call placed_inputs,$(PLACED_EQ_DIR))
	cp $(PLACED_EQ_DIR)/global_place.v $(PLACED_NETLIST)
	cp $(PLACED_EQ_DIR)/scanless.v $(PLACED_EQ_DIR)/in/placed.v
	$(call placed_eqcheck,$(PLACED_EQ_DIR),placed.v); \
	  test $$status -eq 0 || echo "eqcheck-quad-placed: FAIL (exit $$status)"; exit $$status

# The bad case counts only a proof of difference (exit 1): an undecided run
# or a refused input shows nothing about the check.
eqcheck-quad-placed-bad: $(PLACED_STAGE) $(QUAD_NETLIST) tests/cases/placed_netlist_bad.py
	$(call placed_inputs,$(PLACED_EQ_DIR)_bad)
	python3 tests/cases/placed_netlist_bad.py $(PLACED_EQ_DIR)_bad/scanless.v $(PLACED_EQ_DIR)_bad/in/placed_bad.v
	$(call placed_eqcheck,$(PLACED_EQ_DIR)_bad,placed_bad.v); \
	  if [ $$status -eq 1 ]; then echo "eqcheck-quad-placed-bad: the changed gate was found"; \
	  else echo "eqcheck-quad-placed-bad: FAIL (exit $$status, a difference was expected)"; exit 1; fi

# $(1) folder: the netlist of the stitched database, whole and without the
# scan outputs, and a reference of the RTL without them
define placed_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	PLACED_ODB=$(call results,quad)/$(PLACED_DB_FILE) PLACED_NETLIST=$(1)/global_place.v \
	  PLACED_SCANLESS=$(1)/scanless.v \
	  $(PNR_EXE) -no_splash -exit tools/eqcheck/placed_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	@grep -h '^placed netlist' $(1)/netlist.log
	gatesyn ref --top $(synth_module_quad) $(addprefix --lib ,$(EQ_LIBERTY)) \
	  $(if $(LANES_PER_QUAD),-G LANES_PER_QUAD=$(LANES_PER_QUAD)) \
	  --remove-port scan_out --threads 4 --findings $(1)/reference.findings \
	  -o $(1)/in/reference.v $(SYNTH_RTL) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	cp -r $(BUILD)/quad/stages $(1)/in/
endef

# $(1) folder, $(2) netlist in $(1)/in; leaves eqcheck's exit code in status
placed_eqcheck = status=5; sed -e "s|@TOP@|$(synth_module_quad)|" \
	    -e "s|@NETLIST@|$(2)|" \
	    -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(eq_clocks_quad)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qs '^x ' $(1)/reference.findings && echo dont_care || echo free)|" \
	    tools/eqcheck/placed.yaml.in > $(1)/job.yaml && \
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; }

# tool-neutral names for the rest of the project
.PHONY: equivalence-quad-placed equivalence-quad-placed-bad
equivalence-quad-placed: eqcheck-quad-placed
equivalence-quad-placed-bad: eqcheck-quad-placed-bad
