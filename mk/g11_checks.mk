# The project's own checks on the 1.1 GHz grade's final layouts (make
# include, from the project's root, after mk/g11.mk)
#
#   make g11-checks       every check of make checks, on the grade's layouts,
#                         RTL and constraints, the hold table written to
#                         doc/hold_closure_g11.rst (HOLD_RUN names the run)
#   make g11-checks-bad   the damaged cases of make checks-bad on the grade's
#                         inputs, and the grade's own; after make g11-checks
#
# A second make runs the checks of mk/checks.mk with the grade's files in
# place of the 1.0 GHz part's, in a check folder of the grade's own. The
# grade's RTL must have been copied by make g11-source, which is not remade
# here because the grade's sign-off reads the same copy.

G11_CHECKS          ?= $(BUILD)/g11/checks
G11_CHECK_LAYOUT    ?= $(BUILD)/g11/layout
G11_QUAD_PARASITICS ?= $(BUILD)/g11/signoff/vborx_quad_g11/parasitics
G11_TOP_PARASITICS  ?= $(BUILD)/g11/signoff/vborx_g11/parasitics
G11_HOLD_TABLE      ?= doc/hold_closure_g11.rst

# The reset check's files: the grade's RTL and bench, and the kit's models.
# $(1) is a jq filter on the RTL's paths.
g11_reset_x_files = $$(jq -r '.files[] $(1)' $(G11_SOURCE)/design.json | tr '\n' ' ') \
	$(G11_SOURCE)/rtl/fakeregfile_64x64.sv \
	$(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(G11_SOURCE)/tb/vborx_reset_x_tb.sv
G11_REGS_NO_RESET := $(G11_CHECKS)/reset_x_bad/vborx_regs.sv

# $(1) targets of mk/checks.mk
g11_checks = $(MAKE) --no-print-directory -k $(1) \
	CHECK_GRADE=g11 CHECK_CAPTURE_FLAT=1 CHECK_STAGE=final CHECKS=$(G11_CHECKS) CHECK_JOBS=$(CHECK_JOBS) \
	QUAD_CHECK_DEF=$(G11_CHECK_LAYOUT)/quad/final.def TOP_CHECK_DEF=$(G11_CHECK_LAYOUT)/top/final.def \
	QUAD_SCAN_RECORD=$(G11_CHECK_LAYOUT)/quad/pnr/results/asap7/quad/base/scan_chains.txt \
	TOP_SCAN_RECORD=$(G11_CHECK_LAYOUT)/top/pnr/results/asap7/top/base/scan_chains.txt \
	QUAD_ABSTRACT_DIR=$(G11_CHECK_LAYOUT)/quad/abstract \
	QUAD_SPEF=$(G11_QUAD_PARASITICS)/%.spef TOP_SPEF=$(G11_TOP_PARASITICS)/%.spef \
	HOLD_TABLE=$(G11_HOLD_TABLE) HOLD_TARGET=g11-checks HOLD_RUN="$(HOLD_RUN)" \
	RESET_X_FILES="$(call g11_reset_x_files,)" \
	RESET_X_BAD_FILES="$(call g11_reset_x_files,| sub("^.*/rtl/vborx_regs[.]sv"; "$(G11_REGS_NO_RESET)"))"

.PHONY: g11-checks g11-checks-bad g11-checks-grade-bad g11-checks-inputs
g11-checks-inputs:
	@for file in $(G11_SOURCE)/design.json $(G11_CHECK_LAYOUT)/quad/final.def $(G11_CHECK_LAYOUT)/top/final.def \
	    $(G11_QUAD_PARASITICS)/SS.spef $(G11_TOP_PARASITICS)/SS.spef; do \
	  test -f $$file || { echo "FAIL $$file is missing (make g11-source, the grade's layouts and sign-off)"; exit 1; }; \
	done

g11-checks: g11-checks-inputs
	$(call g11_checks,checks)

# The damaged register file for the reset check is the grade's own, since
# the grade's differs from the 1.0 GHz part's.
g11-checks-bad: g11-checks-inputs
	@mkdir -p $(dir $(G11_REGS_NO_RESET))
	tclsh tests/cases/reset_x_g11_bad.tcl $(G11_SOURCE)/rtl/vborx_regs.sv $(G11_REGS_NO_RESET)
	$(call g11_checks,checks-bad g11-checks-grade-bad)

# The grade's own damaged cases, run by the second make with the grade's
# settings. A session is run at 1.0 GHz by giving it the 1.0 GHz part's
# grade and constraint files in place of the grade's.
g10_session = $(subst CHECK_GRADE=g11,CHECK_GRADE=g10,$(subst _g11.sdc,.sdc,$(1)))
G11_BAD := $(CHECKS)/grade_bad

# The capture window in the quad: buffers in front of a capture flop's
# clock pin put its insertion at SS between the grade's ceiling and the
# 1.0 GHz part's (tests/cases/capture_window_g11_bad.tcl). The quad's
# insertion limit lies under both ceilings, so the session fails at 1.0 GHz
# too, but its capture line must pass there.
#
# The capture window in the flat view: extra delay on the wire from the
# qclk0 pin does the same for quad 0's capture flops, and moves every other
# qclk0 sink with them (tests/cases/capture_flat_g11_bad.tcl). The 1.0 GHz
# session must pass.
#
# Flat timing: a full-cycle cclk path is given about half of the 91 ps
# between the two periods as extra delay, so that its slack lies about
# 45 ps under zero at 909 ps and as far over it at 1000 ps
# (tests/cases/flat_timing_g11_bad.tcl). The 1.0 GHz session must pass.
#
# The 1.0 GHz part's constraint files read for the grade, in the clock check
# and in flat timing.
g11-checks-grade-bad: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	@test "$(CHECK_GRADE)" = g11 || { echo "FAIL run by make g11-checks-bad"; exit 1; }
	$(call expect_failure,$(G11_BAD)/capture-quad-func-SS.log,\
	  $(call clock_session,quad-func-SS,tests/cases/capture_window_g11_bad.tcl),\
	  '^damage: [0-9]+ buffers in front of ' '^FAIL capture flops: .* within 100 to 385$$')
	@$(call g10_session,$(call clock_session,quad-func-SS,tests/cases/capture_window_g11_bad.tcl)) \
	  > $(G11_BAD)/capture-quad-func-SS-g10.log 2>&1; \
	  grep -E '^(damage|pass constraints|.*capture flops)' $(G11_BAD)/capture-quad-func-SS-g10.log; \
	  grep -Eq '^pass capture flops: .* within 100 to 430$$' $(G11_BAD)/capture-quad-func-SS-g10.log \
	  || { echo "FAIL the damaged capture flop is not within the 1.0 GHz window"; exit 1; }
	$(call expect_failure,$(G11_BAD)/capture-flat-func-SS.log,\
	  $(call clock_session,flat-func-SS,tests/cases/capture_flat_g11_bad.tcl),\
	  '^damage: the wire from qclk0 ' '^FAIL capture flops: .* within 100 to 385$$')
	@$(call g10_session,$(call clock_session,flat-func-SS,tests/cases/capture_flat_g11_bad.tcl)) \
	  > $(G11_BAD)/capture-flat-func-SS-g10.log 2>&1; status=$$?; \
	  grep -E '^(damage|pass constraints|.*capture flops)' $(G11_BAD)/capture-flat-func-SS-g10.log; \
	  test $$status -eq 0 || { echo "FAIL the damaged flat view does not pass at 1.0 GHz"; exit 1; }
	$(call expect_failure,$(G11_BAD)/flat-func-SS.log,\
	  $(call flat_session,flat-func-SS,tests/cases/flat_timing_g11_bad.tcl),\
	  '^damage: cclk path from ' '^FAIL setup +to cclk +-4[0-9]\.[0-9] ps. captured by cclk at 909 ps$$')
	@$(call g10_session,$(call flat_session,flat-func-SS,tests/cases/flat_timing_g11_bad.tcl)) \
	  > $(G11_BAD)/flat-func-SS-g10.log 2>&1; status=$$?; \
	  grep -E '^(damage|pass constraints|(pass|FAIL) setup +(all paths|to cclk))' $(G11_BAD)/flat-func-SS-g10.log; \
	  test $$status -eq 0 || { echo "FAIL the damaged flat timing does not pass at 1000 ps"; exit 1; }
	@echo "passes at 1000 ps and fails at 909 ps, as it must"
	$(call expect_failure,$(G11_BAD)/sdc-quad-func-SS.log,\
	  $(subst _g11.sdc,.sdc,$(call clock_session,quad-func-SS,)),\
	  '^FAIL constraints read for grade g11: the constraints name grade g10. qclk at 1000 ps where the grade has 909 ps$$')
	$(call expect_failure,$(G11_BAD)/sdc-flat-func-SS.log,\
	  $(subst _g11.sdc,.sdc,$(call flat_session,flat-func-SS,)),\
	  '^FAIL constraints read for grade g11: the constraints name grade g10. aclk at 2000 ps where the grade has 1818 ps. cclk at 1000 ps where ')
