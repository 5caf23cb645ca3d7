# Rovereto-VBORX: synthesis, placement, routing and their checks
BUILD := $(CURDIR)/build

-include tools/synth.mk
include tools/flow.mk
include mk/ci.mk
include mk/checks.mk
include mk/signoff.mk
include tools/four_state.mk
include mk/eco.mk tools/eco.mk tools/eco_route.mk mk/eco_route.mk
include mk/g11.mk mk/g11_checks.mk
include tools/handoff.mk mk/handoff.mk mk/g11_handoff.mk

.DEFAULT_GOAL := place

# both levels placed; the top reads the quad's abstract
.PHONY: place
place: quad-detail-place quad-abstract top-detail-place

# both levels routed, streamed and abstracted: the quad first, then the
# top on the routed quad's views
.PHONY: layout final-pictures
layout: quad-final quad-abstract top-final
final-pictures: $(BUILD)/quad/final.png $(BUILD)/top/final.png

# reports, pictures and the floorplan check of each placed level
.PHONY: place-reports pictures check-floorplan
place-reports: $(BUILD)/quad/reports/place.rpt $(BUILD)/top/reports/place.rpt
pictures: $(BUILD)/quad/place.png $(BUILD)/top/place.png
check-floorplan: $(BUILD)/quad/place.def $(BUILD)/top/place.def \
		$(BUILD)/quad/pnr/settings.txt $(BUILD)/top/pnr/settings.txt
	$(call check_floorplan,quad,$(BUILD)/quad/place.def,place)
	$(call check_floorplan,top,$(BUILD)/top/place.def,place)

# the same on the final layouts, where utilization must be within a point
.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/quad/pnr/settings.txt $(BUILD)/top/pnr/settings.txt
	@status=0; \
	$(call check_floorplan,quad,$(BUILD)/quad/final.def,final) || status=1; \
	$(call check_floorplan,top,$(BUILD)/top/final.def,final) || status=1; \
	exit $$status

# The quad through scan stitch, as CI runs it, with its check
.PHONY: ci-quad
ci-quad: $(BUILD)/quad/global_place.def $(BUILD)/quad/pnr/settings.txt
	$(call check_floorplan,quad,$(BUILD)/quad/global_place.def,global_place)

# The check must fail on a damaged layout: tests/cases/check_floorplan_bad.tcl
# turns an SRAM, moves a pin and a cell, raises the top routing layer, and
# takes the clocks from two flops of chains 18 and 19 and from a spare flop
# that it gives logic at D; the list of unscanned flops names a chained one.
.PHONY: check-floorplan-bad
check-floorplan-bad: TOP_UNSCANNED = $(BUILD)/top/unscanned_bad.txt
check-floorplan-bad: $(BUILD)/top/place.def $(BUILD)/top/pnr/settings.txt
	@awk '$$1 == "chain" { print $$8, "a flop on chain", $$2; exit }' \
	  $(call results,top)/scan_chains.txt > $(BUILD)/top/unscanned_bad.txt
	@CHECK_EDITS=tests/cases/check_floorplan_bad.tcl $(call check_floorplan,top,$(BUILD)/top/place.def,place) \
	  > $(BUILD)/top/check_floorplan_bad.log 2>&1; status=$$?; grep '^FAIL\|passed' $(BUILD)/top/check_floorplan_bad.log; \
	  test $$status -ne 0 && for what in 'route up to M7' 'stands MY' \
	    'pix_data|pix_ctrl|pix_valid' 'the strip holds no other cell' \
	    'chain 18 stays on aclk' 'chain 19 stays on mclk' 'every scan flop is on a chain .* (1 not)' \
	    'no flop listed as unscanned is on a chain'; do \
	    grep -q "^FAIL.*$$what" $(BUILD)/top/check_floorplan_bad.log || { echo "not found: $$what"; exit 1; }; \
	  done

# testbench on the RTL, every run of design.json, in Verilator
BENCH_DIR := $(BUILD)/bench
BENCH_FILES = $(shell jq -r '.files[]' design.json) rtl/fakeregfile_64x64.sv \
	tb/vborx_cell_models.sv $(shell jq -r '.bench.files[]' design.json)
BENCH_RUNS = $(shell jq -r '.bench.plusargs[] | sub("\\+test=";"")' design.json)

BENCH_BUILD_JOBS ?= 4

# the bench built into folder $(1) from files $(2)
bench_build = mkdir -p $(1) && \
	verilator --binary --timing -j $(BENCH_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --timescale 1ns/1ps --top-module vborx_tb -Mdir $(1)/obj \
	  -o ../Vvborx_tb $(2) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }

$(BENCH_DIR)/Vvborx_tb: $(BENCH_FILES) design.json
	$(call bench_build,$(BENCH_DIR),$(BENCH_FILES))

.PHONY: bench
bench: $(BENCH_DIR)/Vvborx_tb
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/Vvborx_tb +test=$$run +period_ns=1.0 +verilator+rand+reset+2 +verilator+seed+1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    pass=$$((pass+1)); echo "pass $$run $$(grep -h '^FIGURE pixels_per_cycle' $(BENCH_DIR)/$$run.log)"; \
	  else fail=$$((fail+1)); echo "FAIL $$run"; tail -5 $(BENCH_DIR)/$$run.log; fi; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; test $$fail -eq 0

# the Murphi models of the training handshake and the deskew pipeline
.PHONY: model
model:
	$(MAKE) -C model/murphi

# The top's trees below their root muxes at SS, on the tree stage's
# estimates and on the routed layout with sign-off's parasitics: the scan
# trunk's aclk adjustment rests on the difference
.PHONY: top-clock-excess
EXCESS_SIGNOFF_SPEF ?= $(BUILD)/signoff/vborx/parasitics/SS.spef
top-clock-excess: $(BUILD)/top/reports/clock_excess.rpt
$(BUILD)/top/reports/clock_excess.rpt: $(call stamp,top,final).done flow/report_clock_excess.tcl \
		$(EXCESS_SIGNOFF_SPEF)
	@mkdir -p $(@D)
	rm -f $@
	EXCESS_STAGE=estimate EXCESS_REPORT=$@ $(call run_script,top,report_clock_excess,6_excess_estimate) CORNERS=slow
	EXCESS_STAGE=routed EXCESS_SPEF=$(EXCESS_SIGNOFF_SPEF) EXCESS_REPORT=$@ \
	  $(call run_script,top,report_clock_excess,6_excess_routed) CORNERS=slow
	@cat $@

# the 1.1 GHz grade: its RTL proofs against release 1.3, and its layout
include tools/g11_prove.mk tools/g11_flow.mk

# the top's pins against release 1.2's pin table
include mk/pins.mk

# seed regression of the bench on releases 1.2 and 1.3 and on the grade,
# outside CI
include mk/regression.mk
