# Sources of the 1.1 GHz grade (make include, from the project's root)
#
#   make g11-source       build/g11/src: rtl/, tb/, model/ and the design files
#                         with eco/rtl.patch, eco/bench.patch and g11/rtl.patch
#                         applied, and the grade's clocks in the design files
#   make g11-source-bad   passes only if a damaged grade patch fails to apply

G11_SOURCE       ?= $(BUILD)/g11/src
G11_SOURCE_WORK  := $(BUILD)/g11/source
G11_RTL_PATCH    ?= g11/rtl.patch
G11_BASE_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

g11_source_inputs = $(sort $(shell find rtl tb model -type f)) design.json designs/vborx_quad.json \
	constraints/grades.tcl mk/g11.mk $(G11_BASE_PATCHES) $(G11_RTL_PATCH)

$(G11_SOURCE_WORK)/source.key: FORCE
	@test -f $(G11_RTL_PATCH) || { echo "g11-source: $(G11_RTL_PATCH) is missing"; exit 1; }
	$(call eco_key,$(g11_source_inputs))

# The grade's clocks come from the grade table: qclk and cclk at their
# periods, and aclk at twice cclk's, since it is cclk divided by two.
g11_clocks = def clock($$port; $$ns): if .port | test($$port) then .period_ns = $$ns | .target_ns = $$ns else . end; \
	.clocks |= map(clock("^qclk[0-3]?$$"; $$qclk) | clock("^cclk$$"; $$cclk) | clock("^aclk$$"; $$aclk)) \
	| .flow.sdc |= map(sub("\\.sdc$$"; "_g11.sdc"))

# Each patch must apply exactly (no fuzz). The design files' paths into rtl/,
# tb/ and model/ are moved into the copy, since sign-off reads them from the
# project's root, and the quad's file is written beside the top's.
$(G11_SOURCE_WORK)/source.done: $(G11_SOURCE_WORK)/source.key
	rm -rf $(G11_SOURCE)
	mkdir -p $(G11_SOURCE)
	cp -r rtl tb model design.json designs $(G11_SOURCE)/
	for patch_file in $(G11_BASE_PATCHES) $(G11_RTL_PATCH); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(G11_SOURCE) \
	    < $$patch_file || { echo "g11-source: $$patch_file does not apply"; exit 1; }; \
	done
	printf '%s\n' 'set speed_grade g11' 'source constraints/grades.tcl' \
	  'set qclk [expr {[grade qclk_period] / 1000.0}]' 'set cclk [expr {[grade cclk_period] / 1000.0}]' \
	  'puts "$$qclk $$cclk [expr {2 * $$cclk}]"' > $(G11_SOURCE_WORK)/periods.tcl
	tclsh $(G11_SOURCE_WORK)/periods.tcl > $(G11_SOURCE_WORK)/periods.txt
	@read qclk cclk aclk < $(G11_SOURCE_WORK)/periods.txt; \
	  echo "g11-source: qclk $$qclk ns, cclk $$cclk ns, aclk $$aclk ns"; \
	  prefix=$$(realpath -s --relative-to=$(CURDIR) $(G11_SOURCE)); \
	  for design in design.json designs/vborx_quad.json; do \
	    jq --arg prefix "$$prefix/" --argjson qclk $$qclk --argjson cclk $$cclk --argjson aclk $$aclk \
	      '$(eco_moved_paths) | $(g11_clocks)' $(G11_SOURCE)/$$design > $(G11_SOURCE)/$$(basename $$design).new \
	      || exit 1; \
	  done
	mv $(G11_SOURCE)/design.json.new $(G11_SOURCE)/design.json
	mv $(G11_SOURCE)/vborx_quad.json.new $(G11_SOURCE)/vborx_quad.json
	rm -r $(G11_SOURCE)/designs
	touch $@

.PHONY: g11-source
g11-source: $(G11_SOURCE_WORK)/source.done

# The copy must fail on a grade patch whose first context line is changed.
.PHONY: g11-source-bad
g11-source-bad:
	rm -rf $(BUILD)/g11/bad
	mkdir -p $(BUILD)/g11/bad
	awk 'done == 0 && /^ / { $$0 = " damaged" substr($$0, 2); done = 1 } { print }' $(G11_RTL_PATCH) \
	  > $(BUILD)/g11/bad/rtl.patch
	@if $(MAKE) --no-print-directory g11-source BUILD=$(BUILD)/g11/bad G11_RTL_PATCH=$(BUILD)/g11/bad/rtl.patch \
	    > $(BUILD)/g11/bad/source.log 2>&1; then echo "g11-source-bad: the damaged patch was applied"; exit 1; fi
	@grep -q '$(BUILD)/g11/bad/rtl.patch does not apply' $(BUILD)/g11/bad/source.log \
	  || { echo "g11-source-bad: failed for another reason"; tail -5 $(BUILD)/g11/bad/source.log; exit 1; }
	@echo "g11-source-bad: the damaged patch does not apply, as it must"

# The grade's trial from committed files: its copy, the read slice's proof,
# both levels placed (the quad routed for the top's views, the top routed
# for the paths that need a tree), their floorplan checks, and sign-off's
# function checks of both grade configurations, one after the other
G11_SIGNOFF_JOBS ?= 4

.PHONY: g11-trial g11-function
g11-trial: g11-source
	$(MAKE) --no-print-directory equivalence-g11 g11-quad-place g11-quad-abstract g11-check-quad \
	  g11-top-place g11-check-top g11-top-final
	$(MAKE) --no-print-directory g11-function

g11-function: g11-source
	signoff run signoff/vborx_quad_g11.toml --only lock,design,bench,coverage,mutants \
	  -j $(G11_SIGNOFF_JOBS) --out $(BUILD)/g11/signoff/quad_function
	signoff run signoff/vborx_g11.toml --only lock,design,bench,coverage,mutants \
	  -j $(G11_SIGNOFF_JOBS) --out $(BUILD)/g11/signoff/top_function
