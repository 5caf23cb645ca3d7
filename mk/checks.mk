# The project's own checks of what sign-off does not measure (make include,
# from the project's root):
#
#   make checks               every check below
#   make check-scan           shift through every chain of both levels
#   make check-reset-x        no control output unknown after reset (four-state)
#   make check-cell-share     hold-buffer share of cell area, SLVT share of cells
#   make check-clocks         insertion and skew per clock, level, mode and corner
#   make check-flat-timing    setup and hold across the hierarchy, both modes, SS TT FF
#   make hold-report          hold and hold buffers per level, mode and corner, written
#                             to doc/hold_closure.rst (HOLD_RUN names the layout run)
#   make checks-bad           each check on its damaged input, where it must fail
#
# They read the layouts of CHECK_STAGE: final (routed, with the parasitics
# that sign-off extracted for each corner) or place (placed DEFs; the clock
# check then estimates wires from the placement, flat timing goes without,
# and the hold report, which needs the extracted parasitics, fails).
# CHECK_GRADE names the speed grade (a column of the grade table, g10 for
# the 1.0 GHz part): its constraint files and its capture window are read,
# and every timing session fails on constraints of another grade. The
# capture window is judged at the quad's clock pin, and also from the top's
# pins in the flat view where CHECK_CAPTURE_FLAT is set.

BUILD          ?= $(CURDIR)/build
FLOW_HOME      ?= /opt/orfs/flow
CHECKS         := $(BUILD)/checks
CHECK_STAGE    ?= final
CHECK_OPENROAD ?= openroad
CHECK_STA      ?= sta
CHECK_JOBS     ?= 4
CHECK_TIMEOUT  ?= 900
CHECK_GRADE    ?= g10
CHECK_CAPTURE_FLAT ?=

# layouts, stitch records and parasitics
QUAD_CHECK_DEF    ?= $(BUILD)/quad/$(CHECK_STAGE).def
TOP_CHECK_DEF     ?= $(BUILD)/top/$(CHECK_STAGE).def
QUAD_SCAN_RECORD  ?= $(BUILD)/quad/pnr/results/asap7/quad/base/scan_chains.txt
TOP_SCAN_RECORD   ?= $(BUILD)/top/pnr/results/asap7/top/base/scan_chains.txt
QUAD_ABSTRACT_DIR ?= $(BUILD)/quad/abstract
# the top's flops that are in no chain by design (instance, register, reason)
TOP_UNSCANNED     ?=
# extracted parasitics, % standing for the corner (SS, TT, FF); empty
# before routing
QUAD_SPEF         ?= $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/signoff/vborx_quad/parasitics/%.spef)
TOP_SPEF          ?= $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/signoff/vborx/parasitics/%.spef)

# kit views
KIT_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(KIT_DIR)/lib/NLDM
KIT_MODELS := $(KIT_DIR)/verilog/stdcell
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_64x64.lef
level_lefs = $(KIT_LEFS) $(if $(filter top,$(1)),$(QUAD_ABSTRACT_DIR)/vborx_quad.lef)

# one corner's Liberty (SS, TT or FF); the SRAM has a typical view only
corner_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(KIT_LIB)/fakeregfile_64x64.lib
abstract_corner = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
level_libs = $(call corner_libs,$(2)) \
	$(if $(filter top,$(1)),$(QUAD_ABSTRACT_DIR)/vborx_quad_$(call abstract_corner,$(2)).lib)

level_def = $(if $(filter top,$(1)),$(TOP_CHECK_DEF),$(QUAD_CHECK_DEF))
level_sdc = constraints/$(if $(filter quad,$(1)),vborx_quad,vborx)_$(2)$(if $(filter-out g10,$(CHECK_GRADE)),_$(CHECK_GRADE)).sdc
level_spef = $(subst %,$(2),$(if $(filter top,$(1)),$(TOP_SPEF),$(QUAD_SPEF)))

.PHONY: checks checks-bad check-scan check-scan-quad check-scan-top check-reset-x \
	check-cell-share check-clocks check-flat-timing hold-report \
	check-scan-bad check-reset-x-bad check-cell-share-bad check-clocks-bad check-flat-timing-bad \
	hold-report-bad
checks: check-scan check-reset-x check-cell-share check-clocks check-flat-timing hold-report
checks-bad: check-scan-bad check-reset-x-bad check-cell-share-bad check-clocks-bad check-flat-timing-bad \
	hold-report-bad

# A damaged input must make the check fail, and for the damage's reason:
# $(1) log, $(2) the check's command, $(3) extended regular expressions that
# the log must hold.
define expect_failure
	@mkdir -p $(dir $(1))
	@if ( $(2) ) > $(1) 2>&1; then echo "the check passed its damaged input; see $(1)"; exit 1; fi
	@for pattern in $(3); do \
	  grep -Eq "$$pattern" $(1) || { echo "not in $(1): $$pattern"; tail -5 $(1); exit 1; }; \
	done
	@grep -E '^(FAIL|FATAL)' $(1) | head -5
	@echo "fails on its damaged input, as it must"
endef

# netlists and placement parasitics

$(CHECKS)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	CHECK_LEFS="$(call level_lefs,$*)" CHECK_DEF=$(call level_def,$*) NETLIST_FILE=$@ SPARES_FILE=$(@D)/spares.txt \
	  UNSCANNED_FILE=$(if $(filter top,$*),$(TOP_UNSCANNED)) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/netlist_from_def.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }

$(CHECKS)/%/estimated.spef: FORCE
	@mkdir -p $(@D)
	CHECK_LEFS="$(call level_lefs,$*)" CHECK_DEF=$(call level_def,$*) NETLIST_FILE=$(@D)/estimated.v \
	  SPEF_FILE=$@ CHECK_LIBS="$(call level_libs,$*,SS)" CHECK_RC=$(KIT_DIR)/setRC.tcl \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/netlist_from_def.tcl \
	  > $(@D)/estimated.log 2>&1 || { tail -5 $(@D)/estimated.log; rm -f $@; exit 1; }

# Gate-level cell models: the kit's, copied for each threshold voltage. Each
# flop and latch output gets one step (10 ps) of delay, so that a register
# behind a deeper clock tree never takes its neighbour's new value in a
# simulation without delays.
$(CHECKS)/models/cells.v:
	@mkdir -p $(@D)
	rm -f $@.new
	for vt in R L SL; do \
	  for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
	      asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
	        $(KIT_MODELS)/$$file.v >> $@.new || exit 1; \
	  done; \
	done
	test $$(grep -c 'buf #0.01' $@.new) -eq 69
	mv $@.new $@

# Gate-level simulation with the simulator of tools/, or Icarus where none is
# set there: $(1) bench top, $(2) files, $(3) plusargs file, $(4) log.
gate_sim ?= iverilog -g2012 -o $(4:.log=.vvp) -s $(1) $(2) > $(4) 2>&1 && \
	timeout $(CHECK_TIMEOUT) vvp -n $(4:.log=.vvp) $$(cat $(3)) >> $(4) 2>&1

# scan shift

SCAN_BENCH := tb/vborx_scan_check.sv

$(CHECKS)/scan/quad.args: $(CHECKS)/quad/netlist.v FORCE
	@mkdir -p $(@D)
	tclsh scripts/scan_expect.tcl $@ $(QUAD_SCAN_RECORD) $< $(CHECKS)/quad/spares.txt 0

$(CHECKS)/scan/top.args: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v FORCE
	@mkdir -p $(@D)
	tclsh scripts/scan_expect.tcl $@ $(TOP_SCAN_RECORD) $< $(CHECKS)/top/spares.txt 0 \
	  $(QUAD_SCAN_RECORD) $(CHECKS)/quad/netlist.v $(CHECKS)/quad/spares.txt "0 4 8 12"

check-scan: check-scan-quad check-scan-top

check-scan-quad: $(CHECKS)/scan/quad.args $(CHECKS)/models/cells.v
	@$(call gate_sim,vborx_quad_scan_tb,$(CHECKS)/models/cells.v $(CHECKS)/quad/netlist.v \
	  $(SCAN_BENCH) tb/vborx_quad_scan_tb.sv,$<,$(CHECKS)/scan/quad.log); \
	  status=$$?; grep -E '^(pass|FAIL|SCAN|FATAL)' $(CHECKS)/scan/quad.log; \
	  grep -q '^SCAN PASS' $(CHECKS)/scan/quad.log && test $$status -eq 0 \
	  || { tail -3 $(CHECKS)/scan/quad.log; exit 1; }

check-scan-top: $(CHECKS)/scan/top.args $(CHECKS)/models/cells.v
	@$(call gate_sim,vborx_scan_tb,$(CHECKS)/models/cells.v $(CHECKS)/top/netlist.v \
	  $(CHECKS)/quad/netlist.v rtl/fakeregfile_64x64.sv $(SCAN_BENCH) tb/vborx_scan_tb.sv,$<,$(CHECKS)/scan/top.log); \
	  status=$$?; grep -E '^(pass|FAIL|SCAN|FATAL)' $(CHECKS)/scan/top.log; \
	  grep -q '^SCAN PASS' $(CHECKS)/scan/top.log && test $$status -eq 0 \
	  || { tail -3 $(CHECKS)/scan/top.log; exit 1; }

# Damaged quad netlists: chain 1 broken by tests/cases/scan_chain_bad.tcl;
# the third flops of chains 3 and 2 without their clocks, and a spare flop
# with logic at D but its clock tied, by tests/cases/flop_clock_bad.tcl.
# The expected chains must miss the spare taken into use, and the two
# chains must fail in the bench.
$(CHECKS)/scan_bad/netlist.v: SCAN_CASE := tests/cases/scan_chain_bad.tcl
$(CHECKS)/scan_clock_bad/netlist.v: SCAN_CASE := tests/cases/flop_clock_bad.tcl
$(CHECKS)/scan_bad/netlist.v $(CHECKS)/scan_clock_bad/netlist.v: FORCE
	@mkdir -p $(@D)
	CHECK_LEFS="$(KIT_LEFS)" CHECK_DEF=$(QUAD_CHECK_DEF) NETLIST_FILE=$@ SPARES_FILE=$(@D)/spares.txt \
	  CHECK_EDITS=$(SCAN_CASE) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/netlist_from_def.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }

check-scan-bad: $(CHECKS)/scan_bad/netlist.v $(CHECKS)/scan_clock_bad/netlist.v $(CHECKS)/scan/quad.args \
		$(CHECKS)/top/netlist.v $(CHECKS)/models/cells.v
	$(call expect_failure,$(CHECKS)/scan_bad/scan.log,\
	  $(call gate_sim,vborx_quad_scan_tb,$(CHECKS)/models/cells.v $< $(SCAN_BENCH) tb/vborx_quad_scan_tb.sv,\
	  $(CHECKS)/scan/quad.args,$(CHECKS)/scan_bad/scan.log),\
	  '^FAIL chain 1: ' '^pass chain 0: ' '^pass chain 3: ')
	$(call expect_failure,$(CHECKS)/scan_clock_bad/expect.log,\
	  tclsh scripts/scan_expect.tcl $(CHECKS)/scan_clock_bad/quad.args $(QUAD_SCAN_RECORD) \
	  $(CHECKS)/scan_clock_bad/netlist.v $(CHECKS)/scan_clock_bad/spares.txt 0,\
	  '^FAIL [^ ]+ holds [0-9]+ scan flops besides [0-9]+ unused spares and 0 listed unscanned flops. the chains of ')
	@# a chained flop of the top listed as unscanned
	@mkdir -p $(CHECKS)/scan_unscanned_bad
	awk '$$1 == "chain" { print $$8, "SDFHx1_ASAP7_75t_R", "unscanned"; exit }' $(TOP_SCAN_RECORD) \
	  | cat $(CHECKS)/top/spares.txt - > $(CHECKS)/scan_unscanned_bad/spares.txt
	$(call expect_failure,$(CHECKS)/scan_unscanned_bad/expect.log,\
	  tclsh scripts/scan_expect.tcl $(CHECKS)/scan_unscanned_bad/top.args $(TOP_SCAN_RECORD) \
	  $(CHECKS)/top/netlist.v $(CHECKS)/scan_unscanned_bad/spares.txt 0,\
	  '^FAIL [^ ]+ holds [0-9]+ scan flops besides [0-9]+ unused spares and 1 listed unscanned flops. the chains of ')
	$(call expect_failure,$(CHECKS)/scan_clock_bad/scan.log,\
	  $(call gate_sim,vborx_quad_scan_tb,$(CHECKS)/models/cells.v $(CHECKS)/scan_clock_bad/netlist.v \
	  $(SCAN_BENCH) tb/vborx_quad_scan_tb.sv,$(CHECKS)/scan/quad.args,$(CHECKS)/scan_clock_bad/scan.log),\
	  '^FAIL chain 2: ' '^FAIL chain 3: ' '^pass chain 0: ' '^pass chain 1: ')

# unknowns after reset, on the RTL in four states; the simulator is set in tools/
RESET_X_FILES = $(shell jq -r '.files[]' design.json) rtl/fakeregfile_64x64.sv \
	$(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/vborx_reset_x_tb.sv
RESET_X_BAD_FILES = $(patsubst rtl/vborx_regs.sv,tests/cases/vborx_regs_no_reset.sv,$(RESET_X_FILES))

# $(1) bench top, $(2) file list, $(3) log
four_state_sim ?= echo "no four-state simulator set; tools/ sets four_state_sim" > $(3); false

check-reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(RESET_X_FILES) > $(CHECKS)/reset_x/files.f
	@$(call four_state_sim,vborx_reset_x_tb,$(CHECKS)/reset_x/files.f,$(CHECKS)/reset_x/reset_x.log); \
	  status=$$?; grep -E '^(FAIL|XCHECK|FATAL)|low alone|released|samples' $(CHECKS)/reset_x/reset_x.log; \
	  grep -q '^XCHECK PASS' $(CHECKS)/reset_x/reset_x.log && test $$status -eq 0 \
	  || { tail -3 $(CHECKS)/reset_x/reset_x.log; exit 1; }

# aw_full without its reset in tests/cases/vborx_regs_no_reset.sv
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x_bad
	@printf '%s\n' $(RESET_X_BAD_FILES) > $(CHECKS)/reset_x_bad/files.f
	$(call expect_failure,$(CHECKS)/reset_x_bad/reset_x.log,\
	  $(call four_state_sim,vborx_reset_x_tb,$(CHECKS)/reset_x_bad/files.f,$(CHECKS)/reset_x_bad/reset_x.log),\
	  '^FAIL axi_awready unknown')

# hold-buffer and SLVT shares

cell_share = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(call level_lefs,$(1))" CHECK_EDITS=$(3) \
	timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/check_cell_share.tcl

check-cell-share:
	@mkdir -p $(CHECKS)/cell_share
	@status=0; $(foreach level,quad top,\
	  $(call cell_share,$(level),$(call level_def,$(level)),) > $(CHECKS)/cell_share/$(level).log 2>&1 || status=1; \
	  grep -E '^($(level):|pass|FAIL|  )' $(CHECKS)/cell_share/$(level).log || tail -3 $(CHECKS)/cell_share/$(level).log;) \
	exit $$status

# hold cells and SLVT added to the quad by tests/cases/cell_share_bad.tcl
check-cell-share-bad:
	$(call expect_failure,$(CHECKS)/cell_share_bad/quad.log,\
	  $(call cell_share,quad,$(QUAD_CHECK_DEF),tests/cases/cell_share_bad.tcl),\
	  '^FAIL hold cells' '^FAIL SLVT cells')

# clock insertion and skew: a session for each level, mode and corner

CHECK_MODES   := func shift
CHECK_CORNERS := SS TT FF
CLOCK_SESSIONS := $(foreach level,quad top flat,$(foreach mode,$(CHECK_MODES),\
	$(foreach corner,$(CHECK_CORNERS),$(level)-$(mode)-$(corner))))

session_level  = $(word 1,$(subst -, ,$(1)))
session_mode   = $(word 2,$(subst -, ,$(1)))
session_corner = $(word 3,$(subst -, ,$(1)))

# Before routing the flat view takes the wires that each level estimates
# from its placement.
flat_spef = $(if $(TOP_SPEF),$(call level_spef,top,$(1)),$(CHECKS)/top/estimated.spef)
flat_quad_spef = $(if $(QUAD_SPEF),$(call level_spef,quad,$(1)),$(CHECKS)/quad/estimated.spef)
FLAT_CLOCK_INPUTS = $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v \
	$(if $(TOP_SPEF),,$(CHECKS)/top/estimated.spef) \
	$(if $(QUAD_SPEF),,$(CHECKS)/quad/estimated.spef)

# $(1) session, $(2) edits, $(3) the level's SPEF in place of sign-off's
clock_session = CHECK_GRADE=$(CHECK_GRADE) $(if $(CHECK_CAPTURE_FLAT),CHECK_CAPTURE_FLAT=1 )CHECK_LEVEL=$(call session_level,$(1)) CHECK_MODE=$(call session_mode,$(1)) \
	CHECK_CORNER=$(call session_corner,$(1)) \
	CHECK_SDC=$(call level_sdc,$(call session_level,$(1)),$(call session_mode,$(1))) \
	CHECK_EDITS=$(2) \
	$(if $(filter flat,$(call session_level,$(1))),\
	  CHECK_LIBS="$(call corner_libs,$(call session_corner,$(1)))" \
	  CHECK_NETLISTS="$(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v" \
	  CHECK_SPEF=$(call flat_spef,$(call session_corner,$(1))) \
	  QUAD_SPEF=$(call flat_quad_spef,$(call session_corner,$(1))) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_STA) -no_splash -threads 1 -exit scripts/check_clocks.tcl,\
	  CHECK_LIBS="$(call level_libs,$(call session_level,$(1)),$(call session_corner,$(1)))" \
	  CHECK_LEFS="$(call level_lefs,$(call session_level,$(1)))" \
	  CHECK_DEF=$(call level_def,$(call session_level,$(1))) \
	  CHECK_SPEF=$(or $(3),$(call level_spef,$(call session_level,$(1)),$(call session_corner,$(1)))) \
	  CHECK_RC=$(KIT_DIR)/setRC.tcl \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/check_clocks.tcl)

check-clocks: $(FLAT_CLOCK_INPUTS)
	$(call run_sessions,clocks,$(CLOCK_SESSIONS),clock_session)
	@$(call summarize,clocks,$(CLOCK_SESSIONS))

# Eight delay cells in front of a capture flop's clock pin
# (tests/cases/clock_bad.tcl); two flops without their clocks and a spare
# flop taken into use without one (tests/cases/flop_clock_bad.tcl), three
# sinks without a clock, however many spares stay unused; then the quad's FF
# parasitics without the wires of qclk (tests/cases/flat_timing_spef_bad.tcl).
CLOCKS_BAD_SPEF := $(CHECKS)/clocks_bad/vborx_quad_FF.spef

$(CLOCKS_BAD_SPEF): FORCE
	@mkdir -p $(@D)
	tclsh tests/cases/flat_timing_spef_bad.tcl $(call level_spef,quad,FF) $@ qclk

check-clocks-bad: $(CLOCKS_BAD_SPEF)
	$(call expect_failure,$(CHECKS)/clocks_bad/quad-func-FF.log,\
	  $(call clock_session,quad-func-FF,tests/cases/clock_bad.tcl),\
	  '^FAIL capture flops' '^FAIL qclk: skew')
	$(call expect_failure,$(CHECKS)/clocks_bad/quad-func-FF-flops.log,\
	  $(call clock_session,quad-func-FF,tests/cases/flop_clock_bad.tcl),\
	  '^FAIL 3 sinks have no clock in func. ')
	$(call expect_failure,$(CHECKS)/clocks_bad/quad-func-FF-spef.log,\
	  $(call clock_session,quad-func-FF,,$(CLOCKS_BAD_SPEF)),\
	  '^FAIL drivers of timed nets without parasitics: 1 \(qclk on qclk\)$$')

# The kit's clock gates pass no clock in the timer while their test enable
# is held at 1, because the arc from CLK to GCLK has a condition, and the
# gated registers would go untimed in scan shift. Path timing reads copies
# of the sequential libraries with that one condition taken out.
$(CHECKS)/liberty/asap7sc7p5t_SEQ_%.lib: $(KIT_LIB)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.new
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $< $@.new | sed 's/.*://' | paste -sd-) = 40-30
	mv $@.new $@

timing_libs = $(patsubst $(KIT_LIB)/asap7sc7p5t_SEQ_%,$(CHECKS)/liberty/asap7sc7p5t_SEQ_%,$(call level_libs,$(1),$(2)))
TIMING_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(CHECK_CORNERS),\
	$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# flat timing across the hierarchy: a session for each mode and corner

FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),flat-$(mode)-$(corner)))

# $(1) session, $(2) edits, $(3) the top's SPEF in place of sign-off's
flat_session = CHECK_GRADE=$(CHECK_GRADE) CHECK_MODE=$(call session_mode,$(1)) CHECK_CORNER=$(call session_corner,$(1)) \
	CHECK_SDC=$(call level_sdc,top,$(call session_mode,$(1))) \
	CHECK_LIBS="$(call timing_libs,flat,$(call session_corner,$(1)))" \
	CHECK_NETLISTS="$(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v" \
	CHECK_SPEF=$(or $(3),$(call level_spef,top,$(call session_corner,$(1)))) \
	QUAD_SPEF=$(call level_spef,quad,$(call session_corner,$(1))) \
	CHECK_EDITS=$(2) \
	timeout $(CHECK_TIMEOUT) $(CHECK_STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Hold at every register on the clock leaves among the nets of
# CHECK_LEAF_NETS (the nets that an ECO changed), flat, both modes, SS and FF
CHECK_LEAF_NETS ?=
LEAF_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,leaf-$(mode)-$(corner)))
leaf_session = CHECK_LEAF_NETS=$(CHECK_LEAF_NETS) $(subst scripts/flat_timing.tcl,scripts/leaf_hold.tcl,$(call flat_session,$(1)))
.PHONY: check-leaf-hold
check-leaf-hold: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	@test -n "$(CHECK_LEAF_NETS)" || { echo "FAIL CHECK_LEAF_NETS must name the changed nets"; exit 1; }
	$(call run_sessions,leaf_hold,$(LEAF_SESSIONS),leaf_session)
	@$(call summarize,leaf_hold,$(LEAF_SESSIONS))

# Worst setup and hold through the spare cells that a metal-only change put
# to use, flat, both modes, SS and FF
PATCH_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,patch-$(mode)-$(corner)))
patch_session = $(subst scripts/flat_timing.tcl,scripts/patch_paths.tcl,$(call flat_session,$(1)))
.PHONY: report-patch-paths
report-patch-paths: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	$(call run_sessions,patch_paths,$(PATCH_SESSIONS),patch_session)
	@$(call summarize,patch_paths,$(PATCH_SESSIONS))

# A nanosecond of hold margin on every clock (tests/cases/leaf_hold_bad.tcl),
# and a listed net that the netlist lacks; the same margin for the paths
# through the patch
.PHONY: check-leaf-hold-bad
check-leaf-hold-bad: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	@mkdir -p $(CHECKS)/leaf_hold_bad
	( cat $(CHECK_LEAF_NETS); echo no_such_net ) > $(CHECKS)/leaf_hold_bad/nets.txt
	$(call expect_failure,$(CHECKS)/leaf_hold_bad/leaf-func-FF.log,\
	  CHECK_LEAF_NETS=$(CHECKS)/leaf_hold_bad/nets.txt $(subst scripts/flat_timing.tcl,scripts/leaf_hold.tcl,\
	  $(call flat_session,leaf-func-FF,tests/cases/leaf_hold_bad.tcl)),\
	  '^FAIL leaf [^ ]+ +[0-9]+ registers. worst hold +-[0-9]+' '^FAIL net no_such_net is not in the netlist')
	$(call expect_failure,$(CHECKS)/leaf_hold_bad/patch-func-FF.log,\
	  $(subst scripts/flat_timing.tcl,scripts/patch_paths.tcl,\
	  $(call flat_session,patch-func-FF,tests/cases/leaf_hold_bad.tcl)),\
	  '^FAIL hold  through the patch +-[0-9]+')

check-flat-timing: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	$(call run_sessions,flat_timing,$(FLAT_SESSIONS),flat_session)
	@$(call summarize,flat_timing,$(FLAT_SESSIONS))

# A nanosecond of hold asked at the pixel ports (tests/cases/flat_timing_bad.tcl),
# then the top's FF parasitics without the wires of pix_valid
# (tests/cases/flat_timing_spef_bad.tcl).
FLAT_BAD_SPEF := $(CHECKS)/flat_timing_bad/vborx_FF.spef

$(FLAT_BAD_SPEF): FORCE
	@mkdir -p $(@D)
	tclsh tests/cases/flat_timing_spef_bad.tcl $(call level_spef,top,FF) $@ pix_valid

check-flat-timing-bad: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS) $(FLAT_BAD_SPEF)
	$(call expect_failure,$(CHECKS)/flat_timing_bad/flat-func-FF.log,\
	  $(call flat_session,flat-func-FF,tests/cases/flat_timing_bad.tcl),\
	  '^FAIL hold  pix_ ports +-[5-9][0-9][0-9]\.[0-9] ps')
	$(call expect_failure,$(CHECKS)/flat_timing_bad/flat-func-FF-spef.log,\
	  $(call flat_session,flat-func-FF,,$(FLAT_BAD_SPEF)),\
	  '^FAIL drivers of timed nets without parasitics: 1 \([^ ]+ on pix_valid\)$$')

# hold report: a session for each level, mode and corner, then the table

HOLD_SESSIONS := $(CLOCK_SESSIONS)
HOLD_TABLE    ?= doc/hold_closure.rst
HOLD_RUN      ?=
HOLD_TARGET   ?= hold-report

# $(1) session, $(2) edits, $(3) result folder
hold_session = CHECK_GRADE=$(CHECK_GRADE) CHECK_LEVEL=$(call session_level,$(1)) CHECK_MODE=$(call session_mode,$(1)) \
	CHECK_CORNER=$(call session_corner,$(1)) \
	CHECK_SDC=$(call level_sdc,$(call session_level,$(1)),$(call session_mode,$(1))) \
	CHECK_LIBS="$(call timing_libs,$(call session_level,$(1)),$(call session_corner,$(1)))" \
	CHECK_NETLISTS="$(if $(filter quad,$(call session_level,$(1))),,$(CHECKS)/top/netlist.v) \
	  $(if $(filter top,$(call session_level,$(1))),,$(CHECKS)/quad/netlist.v)" \
	CHECK_SPEF=$(call level_spef,$(if $(filter flat,$(call session_level,$(1))),top,$(call session_level,$(1))),$(call session_corner,$(1))) \
	QUAD_SPEF=$(if $(filter flat,$(call session_level,$(1))),$(call level_spef,quad,$(call session_corner,$(1)))) \
	CHECK_EDITS=$(2) CHECK_RESULT=$(or $(3),$(CHECKS)/hold)/$(1).txt \
	timeout $(CHECK_TIMEOUT) $(CHECK_STA) -no_splash -threads 1 -exit scripts/hold_report.tcl

# $(1) session folder, $(2) table, $(3) make target, $(4) layout run
hold_table = CHECK_GRADE=$(CHECK_GRADE) tclsh scripts/hold_table.tcl $(1) $(2) "$(4)" $(3)

hold-report: $(CHECKS)/top/netlist.v $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	@test -n "$(HOLD_RUN)" || { echo "FAIL HOLD_RUN must name the layout run, such as HOLD_RUN='quad 5, top 15'"; exit 1; }
	@rm -f $(CHECKS)/hold/*.txt
	$(call run_sessions,hold,$(HOLD_SESSIONS),hold_session)
	@for session in $(HOLD_SESSIONS); do \
	  test "$$(cat $(CHECKS)/hold/$$session.status 2>/dev/null)" = 0 \
	  || { echo "FAIL session $$session:"; grep -E '^(FAIL|Error)' $(CHECKS)/hold/$$session.log || tail -3 $(CHECKS)/hold/$$session.log; }; \
	done
	$(call hold_table,$(CHECKS)/hold,$(HOLD_TABLE),$(HOLD_TARGET),$(HOLD_RUN))

# Damaged inputs, on a copy of the last hold report's sessions: the quad's
# func FF session again with tests/cases/hold_report_bad.tcl (a nanosecond of
# hold asked at the sample inputs, unconnected hold buffers, and a working
# flop clocked from a tie net), then the same set less one session and with
# a line cut short.
HOLD_BAD := $(CHECKS)/hold_bad

hold-report-bad: $(CHECKS)/quad/netlist.v $(TIMING_LIBS)
	@mkdir -p $(HOLD_BAD)/judged $(HOLD_BAD)/broken
	@rm -f $(HOLD_BAD)/judged/*.txt $(HOLD_BAD)/broken/*.txt
	@cp $(HOLD_SESSIONS:%=$(CHECKS)/hold/%.txt) $(HOLD_BAD)/judged/ \
	  || { echo "FAIL no complete hold report in $(CHECKS)/hold to damage"; exit 1; }
	@$(call hold_session,quad-func-FF,tests/cases/hold_report_bad.tcl,$(HOLD_BAD)/judged) \
	  > $(HOLD_BAD)/quad-func-FF.log 2>&1 || { tail -5 $(HOLD_BAD)/quad-func-FF.log; exit 1; }
	$(call expect_failure,$(HOLD_BAD)/judged.log,\
	  $(call hold_table,$(HOLD_BAD)/judged,$(HOLD_BAD)/hold_closure.rst,hold-report-bad,damaged copy),\
	  '^FAIL hold quad func FF: -[0-9]{3}[0-9]*\.[0-9] ps. input port to register' '^FAIL hold buffers quad: ' \
	  '^FAIL hold quad func FF: 1 registers without a clock. ')
	@cp $(HOLD_BAD)/judged/*.txt $(HOLD_BAD)/broken/
	@rm $(HOLD_BAD)/broken/quad-shift-SS.txt
	@echo "group same_clock -1.0" >> $(HOLD_BAD)/broken/top-func-TT.txt
	$(call expect_failure,$(HOLD_BAD)/broken.log,\
	  $(call hold_table,$(HOLD_BAD)/broken,$(HOLD_BAD)/hold_closure.rst,hold-report-bad,damaged copy),\
	  '^FAIL missing session quad shift SS' '^FAIL unparsed line at .*top-func-TT.txt line [0-9]+: group same_clock -1.0$$')

# Sessions run CHECK_JOBS at a time, one thread each, from a script apiece
# that the recipe writes; each records its exit status and never stops the
# others. $(1) folder, $(2) sessions, $(3) the macro of a session's command.
session_script = $(call $(3),$(2),) > $(CHECKS)/$(1)/$(2).log 2>&1; echo $$? > $(CHECKS)/$(1)/$(2).status

define run_sessions
	$(shell mkdir -p $(CHECKS)/$(1))$(foreach session,$(2),$(file >$(CHECKS)/$(1)/$(session).sh,$(call session_script,$(1),$(session),$(3))))
	@rm -f $(CHECKS)/$(1)/*.status
	@printf '%s\n' $(2:%=$(CHECKS)/$(1)/%.sh) | xargs -P $(CHECK_JOBS) -n 1 sh
endef

# Every session's judged lines, then a verdict: a session that exited with
# anything but 0, or left no status, fails. $(1) folder, $(2) sessions.
define summarize
	status=0; for session in $(2); do \
	  log=$(CHECKS)/$(1)/$$session.log; \
	  code=$$(cat $(CHECKS)/$(1)/$$session.status 2>/dev/null || echo none); \
	  echo "== $$session (exit $$code)"; \
	  grep -E '^(pass|FAIL|note|  )|^(quad|top|flat) ' $$log || tail -3 $$log; \
	  test "$$code" = 0 || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(1): every session passed"; else echo "$(1): FAIL"; fi; \
	exit $$status
endef

.PHONY: FORCE
FORCE:
