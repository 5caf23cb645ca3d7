# Checks of the hand-off views against each other (make include, from the
# project's root), on what make handoff wrote:
#
#   make handoff-checks       every check below
#   make handoff-timing       the top on the quad's Liberty against flat timing, both modes, SS and FF
#   make handoff-lef-pins     each level's LEF pins against its routed DEF
#   make handoff-ports        each level's netlist ports against its LEF pins
#   make handoff-release      each level's views against its released layout,
#                             and the top's netlist proved equal to the
#                             patched synthesis
#   make handoff-checks-bad   each check on a damaged view, where it must fail

HANDOFF_CHECKS := $(HANDOFF)/checks

.PHONY: handoff-checks handoff-timing handoff-lef-pins handoff-ports handoff-release \
	handoff-checks-bad handoff-timing-bad handoff-lef-pins-bad handoff-ports-bad handoff-release-bad
handoff-checks: handoff-lef-pins handoff-ports handoff-release handoff-timing
handoff-checks-bad: handoff-lef-pins-bad handoff-ports-bad handoff-release-bad handoff-timing-bad

# LEF pins against the routed layout: $(1) level, $(2) the LEF under test
lef_pins = CHECK_LEFS="$(KIT_LEFS) $(if $(filter top,$(1)),$(call handoff_base,quad).lef)" \
	CHECK_VIEW_LEF=$(2) CHECK_DEF=$(handoff_def_$(1)) \
	timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads 1 -exit scripts/check_lef_pins.tcl

handoff-lef-pins: $(call handoff_base,quad).lef $(call handoff_base,top).lef
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(foreach level,quad top,\
	  $(call lef_pins,$(level),$(call handoff_base,$(level)).lef) > $(HANDOFF_CHECKS)/lef_pins_$(level).log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|vborx)' $(HANDOFF_CHECKS)/lef_pins_$(level).log || tail -3 $(HANDOFF_CHECKS)/lef_pins_$(level).log;) \
	exit $$status

# wr_en[0] moved, cfg_req on M5 and stat_req left out (tests/cases/lef_pins_bad.tcl)
handoff-lef-pins-bad: $(call handoff_base,quad).lef
	@mkdir -p $(HANDOFF_CHECKS)/bad
	tclsh tests/cases/lef_pins_bad.tcl $< $(HANDOFF_CHECKS)/bad/vborx_quad.lef
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/lef_pins.log,\
	  $(call lef_pins,quad,$(HANDOFF_CHECKS)/bad/vborx_quad.lef),\
	  '^FAIL wr_en\[0\]: .* shapes' '^FAIL cfg_req: on M5' '^FAIL stat_req: ')

# netlist ports against the LEF's pins
handoff-ports: $(foreach level,quad top,$(addprefix $(call handoff_base,$(level)),.v .lef))
	@status=0; $(foreach level,quad top,\
	  tclsh scripts/check_netlist_ports.tcl $(addprefix $(call handoff_base,$(level)),.v .lef) || status=1;) \
	exit $$status

# scan_out one bit narrower and cfg_req an output (tests/cases/netlist_ports_bad.tcl)
handoff-ports-bad: $(addprefix $(call handoff_base,quad),.v .lef)
	@mkdir -p $(HANDOFF_CHECKS)/bad
	tclsh tests/cases/netlist_ports_bad.tcl $< $(HANDOFF_CHECKS)/bad/vborx_quad.v
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/ports.log,\
	  tclsh scripts/check_netlist_ports.tcl $(HANDOFF_CHECKS)/bad/vborx_quad.v $(call handoff_base,quad).lef,\
	  '^FAIL scan_out\[3\]: ' '^FAIL cfg_req: input in the LEF')

# Views against the released layout: the GDS, the nets of the netlist and
# of each SPEF, and the DEF and SPEF that each timing view was made from.
# The quad's LEF and Liberty are the abstract that the top was built and
# signed off on, and handoff-timing holds them to flat timing.
handoff_logs = $(1)/logs/asap7/top/base
handoff_release_check = python3 scripts/check_handoff_release.py --name $(1) --def $(handoff_def_$(2)) --gds $(handoff_gds_$(2)) \
	$(if $(3),--logs $(3))

# the proof of the hand-off netlists, which the grade's hand-off replaces
handoff_netlist_proof := handoff-netlist-proof

handoff-release: $(call handoff_files,quad) $(call handoff_files,top)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(call handoff_release_check,$(call handoff_base,quad),quad) > $(HANDOFF_CHECKS)/release_quad.log 2>&1 || status=1; \
	$(call handoff_release_check,$(call handoff_base,top),top,$(call handoff_logs,$(HANDOFF_WORK)/top)) \
	  > $(HANDOFF_CHECKS)/release_top.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/release_quad.log $(HANDOFF_CHECKS)/release_top.log; \
	$(MAKE) --no-print-directory $(handoff_netlist_proof) || status=1; \
	exit $$status

# release 1.2's top views, each of which must fail
handoff-release-bad: $(HANDOFF_OLD)/vborx.v $(HANDOFF_OLD)/vborx_slow.lib
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/release.log,\
	  $(call handoff_release_check,$(HANDOFF_OLD)/vborx,top,$(call handoff_logs,$(HANDOFF_OLD)/work)),\
	  '^FAIL GDS: ' '^FAIL netlist: ' '^FAIL SPEF SS: ' '^FAIL SPEF FF: ' '^FAIL Liberty slow and LEF: made from ')
	$(MAKE) --no-print-directory handoff-netlist-proof-bad

# The top on the quad's Liberty against flat timing: a session for each view,
# mode and corner. $(1) view (abstract or flat), $(2) mode, $(3) corner,
# $(4) result file, $(5) the quad's Liberty for the abstract view.
view_session = CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULT=$(4) \
	CHECK_SDC=$(call handoff_base,top)_$(2).sdc \
	CHECK_LIBS="$(call corner_libs,$(3)) $(5)" \
	CHECK_NETLISTS="$(call handoff_base,top).v $(if $(filter flat,$(1)),$(call handoff_base,quad).v)" \
	CHECK_SPEF=$(call handoff_base,top)_$(3).spef QUAD_SPEF=$(call handoff_base,quad)_$(3).spef \
	timeout $(CHECK_TIMEOUT) $(CHECK_STA) -no_splash -threads 1 -exit scripts/view_timing.tcl
quad_view = $(if $(filter abstract,$(1)),$(call handoff_base,quad)_$(call abstract_corner,$(2)).lib)

VIEW_TIMING_SESSIONS := $(foreach view,abstract flat,$(foreach mode,func shift,\
	$(foreach corner,SS FF,$(view)-$(mode)-$(corner))))
VIEW_TIMING_INPUTS = $(addprefix $(call handoff_base,top),.v _func.sdc _shift.sdc _SS.spef _FF.spef) \
	$(addprefix $(call handoff_base,quad),.v _slow.lib _fast.lib _SS.spef _FF.spef)

$(HANDOFF_CHECKS)/timing/%.log: FORCE
	@mkdir -p $(@D)
	@rm -f $(@:.log=.txt)
	@$(call view_session,$(call session_level,$*),$(call session_mode,$*),$(call session_corner,$*),$(@:.log=.txt),$(strip \
	  $(call quad_view,$(call session_level,$*),$(call session_corner,$*)))) > $@ 2>&1 \
	  || { echo "$* did not finish"; grep -E '^(FAIL|Error)' $@; tail -3 $@; exit 1; }

handoff-timing: $(VIEW_TIMING_INPUTS)
	@$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(VIEW_TIMING_SESSIONS:%=$(HANDOFF_CHECKS)/timing/%.log); \
	  status=$$?; tclsh scripts/compare_view_timing.tcl $(foreach session,func-SS func-FF shift-SS shift-FF,\
	    $(HANDOFF_CHECKS)/timing/abstract-$(session).txt $(HANDOFF_CHECKS)/timing/flat-$(session).txt) || status=1; \
	  exit $$status

# The fast view carries the slow corner's arcs (tests/cases/quad_lib_bad.tcl)
handoff-timing-bad: $(VIEW_TIMING_INPUTS)
	@mkdir -p $(HANDOFF_CHECKS)/bad
	tclsh tests/cases/quad_lib_bad.tcl $(call handoff_base,quad)_slow.lib $(HANDOFF_CHECKS)/bad/vborx_quad_fast.lib
	$(call view_session,flat,func,FF,$(HANDOFF_CHECKS)/bad/flat-func-FF.txt,) > $(HANDOFF_CHECKS)/bad/flat-func-FF.log 2>&1
	$(call view_session,abstract,func,FF,$(HANDOFF_CHECKS)/bad/abstract-func-FF.txt,$(HANDOFF_CHECKS)/bad/vborx_quad_fast.lib) \
	  > $(HANDOFF_CHECKS)/bad/abstract-func-FF.log 2>&1
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/timing.log,\
	  tclsh scripts/compare_view_timing.tcl $(addprefix $(HANDOFF_CHECKS)/bad/,abstract-func-FF.txt flat-func-FF.txt),\
	  '^FAIL func-FF +hold +(into|out) +u_quad0 ')
