# Seed regression of the testbench, outside CI (make include, from the
# project's root)
#
#   make regression       every run of design.json at every seed below, on
#                         release 1.2 (rtl/ and its bench), on the released
#                         RTL (the copy that make eco-source writes, with its own
#                         bench), both at +period_ns=1.0, and on the 1.1 GHz
#                         grade (the copy that make g11-source writes) at
#                         +period_ns=0.909 and 1.0; fails on any miss that is
#                         not listed in REGRESSION_KNOWN with its cause
#   make regression-bad   passes only if the regression fails on a +break=1
#                         run and on a damaged list of known misses
#
# A run fails when it crashes, runs past the bench's time limit (design.json
# bench.seconds) or its watchdog, or ends without a BENCH line. Each row keeps
# the run's STIMULUS line, so that what a run drew can be compared between
# releases and periods.

REGRESSION_DIR   := $(BUILD)/regression
REGRESSION_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
REGRESSION_JOBS  ?= 3
REGRESSION_KNOWN ?= tests/cases/regression_known.txt
REGRESSION_TABLE ?= $(REGRESSION_DIR)/regression.csv

# the released bench, built from the copy as make bench builds the base
REGRESSION_ECO_BENCH := $(REGRESSION_DIR)/eco/Vvborx_tb

$(REGRESSION_ECO_BENCH): $(call eco_stamp,source).done
	$(call bench_build,$(@D),$$(jq -r '.files[]' $(ECO_SOURCE)/design.json) \
	  $(ECO_SOURCE)/rtl/fakeregfile_64x64.sv $(ECO_SOURCE)/tb/vborx_cell_models.sv \
	  $$(jq -r '.bench.files[]' $(ECO_SOURCE)/design.json))

# the grade's bench, from its copy
REGRESSION_G11_BENCH := $(REGRESSION_DIR)/g11/Vvborx_tb

$(REGRESSION_G11_BENCH): $(G11_SOURCE_WORK)/source.done
	$(call bench_build,$(@D),$$(jq -r '.files[]' $(G11_SOURCE)/design.json) \
	  $(G11_SOURCE)/rtl/fakeregfile_64x64.sv $(G11_SOURCE)/tb/vborx_cell_models.sv \
	  $$(jq -r '.bench.files[]' $(G11_SOURCE)/design.json))

regression_benches = 1.2=$(BENCH_DIR)/Vvborx_tb=design.json=1.0 \
	1.3=$(REGRESSION_ECO_BENCH)=$(ECO_SOURCE)/design.json=1.0 \
	g11=$(REGRESSION_G11_BENCH)=$(G11_SOURCE)/design.json=0.909 \
	g11-1.0=$(REGRESSION_G11_BENCH)=$(G11_SOURCE)/design.json=1.0

.PHONY: regression
regression: $(BENCH_DIR)/Vvborx_tb $(REGRESSION_ECO_BENCH) $(REGRESSION_G11_BENCH)
	scripts/bench_regression.sh $(REGRESSION_DIR) $(REGRESSION_KNOWN) $(REGRESSION_TABLE) \
	  $(REGRESSION_JOBS) "$(REGRESSION_SEEDS)" $(regression_benches)

# One short run of release 1.2 (cfgreset at seed 1), first with +break=1 and
# no known misses, then as it is with a list that gives one entry no cause
# and names that passing run as a miss. Each must fail, for its own reason.
REGRESSION_BAD := $(REGRESSION_DIR)/bad

.PHONY: regression-bad
regression-bad: $(BENCH_DIR)/Vvborx_tb
	@mkdir -p $(REGRESSION_BAD)
	@: > $(REGRESSION_BAD)/none.txt
	@printf '%s\n' '1.2 cfgreset 1 listed although it passes' '1.2 cfgreset 1' > $(REGRESSION_BAD)/known.txt
	@if REGRESSION_RUNS=cfgreset REGRESSION_PLUSARGS=+break=1 scripts/bench_regression.sh $(REGRESSION_BAD)/break $(REGRESSION_BAD)/none.txt \
	    $(REGRESSION_BAD)/break.csv 1 1 1.2=$(BENCH_DIR)/Vvborx_tb=design.json > $(REGRESSION_BAD)/break.log 2>&1; then \
	  echo "regression-bad: a +break=1 run passed"; exit 1; fi
	@grep -q '^FAIL 1.2,cfgreset,1,1.0,FAIL,.*ERROR' $(REGRESSION_BAD)/break.log \
	  || { echo "regression-bad: the +break=1 run failed for another reason"; tail -5 $(REGRESSION_BAD)/break.log; exit 1; }
	@if REGRESSION_RUNS=cfgreset scripts/bench_regression.sh $(REGRESSION_BAD)/list $(REGRESSION_BAD)/known.txt \
	    $(REGRESSION_BAD)/list.csv 1 1 1.2=$(BENCH_DIR)/Vvborx_tb=design.json > $(REGRESSION_BAD)/list.log 2>&1; then \
	  echo "regression-bad: a damaged known-miss list was accepted"; exit 1; fi
	@for what in 'line 1: 1.2 cfgreset seed 1 passes' 'line 2: no cause given'; do \
	  grep -q "^FAIL known-miss list, $$what" $(REGRESSION_BAD)/list.log \
	    || { echo "regression-bad: not found: $$what"; tail -5 $(REGRESSION_BAD)/list.log; exit 1; }; \
	done
	@grep -h '^FAIL' $(REGRESSION_BAD)/break.log $(REGRESSION_BAD)/list.log
	@echo "regression-bad: the regression fails on a +break=1 run and on a damaged known-miss list, as it must"
