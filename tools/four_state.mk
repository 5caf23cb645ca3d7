# The simulator's commands for the project's own checks (make include, read
# with mk/checks.mk): four-state runs of the RTL, and the gate-level scan
# shift runs. Kit cells run from X, without their timing blocks.

POPPY      ?= poppy
POPPY_SEED ?= 1

# $(1) bench top, $(2) file list, $(3) log
four_state_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(2) --top $(1) -nospecify \
	--seed $(POPPY_SEED) --threads 1 > $(3) 2>&1

# $(1) bench top, $(2) files, $(3) plusargs file, $(4) log
gate_sim = timeout $(CHECK_TIMEOUT) $(POPPY) sim $(2) --top $(1) -nospecify --seed $(POPPY_SEED) \
	--threads 1 $$(cat $(3)) > $(4) 2>&1
