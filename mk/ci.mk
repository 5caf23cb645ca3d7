# Continuous integration: the checks that run at every landing.
#   make ci    the whole set; any miss stops it
CI_OUT := $(BUILD)/ci

# The 1.0 GHz part's checks run one after another in the order below, and
# the grade's beside them, since neither writes a file that the other reads.
# Each keeps its output together.
.PHONY: ci ci-base ci-function ci-flow ci-early ci-checks ci-checks-bad
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-base ci-g11-function
	@echo "ci: all checks passed"

ci-base:
	$(MAKE) --no-print-directory -j 1 ci-function ci-flow ci-early ci-checks ci-checks-bad

# lock, design description, bench, coverage (from RTL freeze on) and mutants
ci-function:
	signoff lock
	signoff run signoff/vborx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function
	signoff run signoff/vborx_quad.toml --only lock,design,bench,mutants --out $(CI_OUT)/quad_function
	$(MAKE) --no-print-directory ci-eco-function

# The ECO's patches apply without fuzz to the base as it now stands, and
# each patched copy's own bench passes, so that a base bench change near a
# patch's context cannot land unseen.
.PHONY: ci-eco-function
ci-eco-function:
	$(MAKE) --no-print-directory eco-source eco-source-bad
	signoff run signoff/vborx_eco.toml --only lock,design,bench --out $(CI_OUT)/eco_function

# The 1.1 GHz grade's patch applies without fuzz on top of the ECO's, and
# the grade's copy passes sign-off's bench check at both levels with the
# grade's clocks.
.PHONY: ci-g11-function
ci-g11-function:
	$(MAKE) --no-print-directory -j 1 g11-source g11-source-bad
	signoff run signoff/vborx_quad_g11.toml --only lock,design,bench --out $(CI_OUT)/g11_quad_function
	signoff run signoff/vborx_g11.toml --only lock,design,bench --out $(CI_OUT)/g11_top_function

# the quad through global placement and scan stitch, with its floorplan
# check, proved against the RTL; the top synthesized
ci-flow: ci-quad equivalence-quad-placed synth-top

# the early sign-off checks: the quad on its placed layout, the top on its
# synthesized netlist (the top is not placed in CI)
ci-early: $(BUILD)/quad/global_place.def $(TOP_NETLIST)
	signoff run signoff/vborx_quad.toml --early $(BUILD)/quad/global_place.def --out $(CI_OUT)/quad_early
	signoff run signoff/vborx.toml --early $(TOP_NETLIST) --out $(CI_OUT)/top_early

# placement legality, macros and supplies
check_placed = CHECK_DEF=$(2) CHECK_EDITS=$(3) \
	CHECK_LEFS="$(picture_lefs) $(if $(filter top,$(1)),$(QUAD_ABSTRACT)/vborx_quad.lef)" \
	$(VIEWER_EXE) -no_splash -exit scripts/check_placed.tcl

ci-checks: $(BUILD)/quad/global_place.def
	$(call check_placed,quad,$(BUILD)/quad/global_place.def,)

# each check must fail on its damaged input, and for the damage put in
ci-checks-bad: $(BUILD)/quad/global_place.def $(BUILD)/quad/pnr/settings.txt
	mkdir -p $(CI_OUT)
	@if $(call check_placed,quad,$(BUILD)/quad/global_place.def,tests/cases/check_placed_bad.tcl) \
	    > $(CI_OUT)/check_placed_bad.log 2>&1; then \
	  echo "check_placed passed a damaged layout"; exit 1; fi; \
	grep -q '^FAIL .*supply pins are not on a supply net' $(CI_OUT)/check_placed_bad.log || \
	  { echo "check_placed failed for another reason"; tail -5 $(CI_OUT)/check_placed_bad.log; exit 1; }
	@echo "check_placed fails on the damaged layout, as it must"
	@if CHECK_EDITS=tests/cases/check_floorplan_quad_bad.tcl \
	    $(call check_floorplan,quad,$(BUILD)/quad/global_place.def,global_place) > $(CI_OUT)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged layout"; exit 1; fi; \
	for what in 'afe_data' 'M7' 'utilization'; do \
	  grep -q "^FAIL.*$$what" $(CI_OUT)/check_floorplan_bad.log || \
	    { echo "check_floorplan did not report: $$what"; tail -5 $(CI_OUT)/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check_floorplan fails on the damaged layout, as it must"
	$(MAKE) --no-print-directory equivalence-quad-placed-bad
