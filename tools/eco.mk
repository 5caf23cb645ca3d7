# The released top's metal-only ECO: the tool steps (make include, from the
# project's root, after mk/eco.mk)
#
#   make eco-synth       build/eco/synth.v, the patched copy synthesized by
#                        gatesyn exactly as the top (tools/synth.tcl)
#   make eco-patch       build/eco/patch: the patch netlist on spare types and
#                        its connections (scripts/eco_patch.py, gatesyn)
#   make eco-bind        the patch bound to spare cells of the routed top, in
#                        laypnr: build/eco/edited.def, bound_nets.txt, bound_spares.txt
#   make eco-buffer      free spare buffers on the patch's slow nets, in laypnr:
#                        build/eco/buffered.def, changed_nets.txt, spares.txt
#   make eco-timing      laypnr: timing through the bound spares, wires estimated
#   make eco-equiv       eqcheck: the netlist of the buffered DEF against the
#                        patched synthesis
#   make eco-equiv-bad   passes only if eqcheck finds a damaged register

ECO_SYNTH_NETLIST := $(ECO_DIR)/synth.v
ECO_SYNTH_THREADS ?= 4

# The script finds the RTL and constraints beside its own folder, so a copy of
# it runs in a folder that holds the patched RTL and the project's
# constraints. Only the thread count may differ from the top's run, and
# gatesyn gives the same netlist at any thread count.
ECO_SYNTH_ROOT := $(ECO_DIR)/synth_root

$(call eco_stamp,synth).key: $(call eco_stamp,source).done FORCE
	$(call eco_key,tools/synth.tcl tools/eco.mk constraints/vborx_func.sdc constraints/grades.tcl \
	  $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

$(call eco_stamp,synth).done: $(call eco_stamp,synth).key
	rm -rf $(ECO_SYNTH_ROOT) $(ECO_DIR)/stages
	mkdir -p $(ECO_SYNTH_ROOT)/tools
	sed 's/^set_thread_count .*/set_thread_count $(ECO_SYNTH_THREADS)/' tools/synth.tcl \
	  > $(ECO_SYNTH_ROOT)/tools/synth.tcl
	ln -s $(realpath $(ECO_SOURCE))/rtl $(ECO_SYNTH_ROOT)/rtl
	ln -s $(CURDIR)/constraints $(ECO_SYNTH_ROOT)/constraints
	gatesyn $(ECO_SYNTH_ROOT)/tools/synth.tcl vborx "" $(ECO_DIR) > $(ECO_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_DIR)/synth.log
	@tr '\n' ' ' < $(ECO_DIR)/counts.txt; echo
	touch $@

.PHONY: eco-synth
eco-synth: $(call eco_stamp,synth).done

# Patch derivation: registers matched by name, cones compared by simulating
# both netlists from the same random states and proved by eqcheck
# (tools/eco_prove.sh), and the patch mapped by gatesyn onto the spare cells'
# types alone (tools/eco_map.tcl).
ECO_PATCH_DIR  := $(ECO_DIR)/patch
ECO_LIBERTY     = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(QUAD_ABSTRACT)/vborx_quad_slow.lib
ECO_CLOCK_AVOID ?= u_link_ctrl.u_lockn_in_sync*

# The patch's cells sit in spare groups apart from one another, so with their
# wires they are about twice as slow as the mapping estimates. A late derate
# of 2.2 in the mapping's constraints left +26 ps of setup through the bound
# spares of release 1.2's top (wires estimated from the placement), against
# -420 ps without it, -180 ps at 1.6 and -264 ps at 3.0.
ECO_MAP_DERATE  ?= 2.2
ECO_PATCH_ARGS  ?= --map-derate $(ECO_MAP_DERATE) $(if $(ECO_BASE_REGISTERS),--base-registers $(ECO_BASE_REGISTERS))

# arrival and required times of release 1.2's routed top, with its parasitics
ECO_BASE_SPEF ?= $(BUILD)/top/pnr/results/asap7/top/base/6_final.spef
eco_timing = ECO_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" ECO_LIBS="$(ECO_LIBERTY)" \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_TIMING_MODE=$(1) ECO_TIMING_DEF=$(2) ECO_TIMING_SPEF=$(ECO_BASE_SPEF) \
	ECO_TIMING_SDC=$(TOP_SDC_FUNC) ECO_TIMING_OUT=$(3) $(PNR_EXE) -no_splash -threads $(PNR_CORES) -exit flow/eco_timing.tcl

$(call eco_stamp,arrivals).key: $(ECO_BASE_MADE) FORCE
	$(call eco_key,$(ECO_BASE_DEF) $(ECO_BASE_SPEF) $(TOP_SDC_FUNC) $(GRADE_TABLE) $(ECO_LIBERTY) flow/eco_timing.tcl)

$(call eco_stamp,arrivals).done: $(call eco_stamp,arrivals).key
	mkdir -p $(ECO_DIR)
	$(call eco_timing,arrivals,$(ECO_BASE_DEF),$(ECO_DIR)/arrivals.txt) > $(ECO_DIR)/arrivals.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/arrivals.log; exit 1; }
	touch $@

$(call eco_stamp,patch).key: $(call eco_stamp,synth).done $(call eco_stamp,arrivals).done FORCE
	@mkdir -p $(@D) && echo '$(ECO_PATCH_ARGS)' > $(@D)/patch.args
	$(call eco_key,$(ECO_SYNTH_NETLIST) $(ECO_BASE_DEF) $(ECO_DIR)/arrivals.txt $(ECO_LIBERTY) flow/spares.mk \
	  scripts/eco_patch.py tools/eco_map.tcl tools/eco_prove.sh $(@D)/patch.args $(ECO_BASE_REGISTERS) $(ECO_PATCH_GIVEN))

# ECO_PATCH_GIVEN names a committed patch that takes the derivation's
# place; make eco-equiv proves the bound result all the same.
ECO_PATCH_GIVEN ?=

ifneq ($(ECO_PATCH_GIVEN),)
$(call eco_stamp,patch).done: $(call eco_stamp,patch).key $(ECO_PATCH_GIVEN)
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	grep -v '^#' $(ECO_PATCH_GIVEN) > $(ECO_PATCH_DIR)/connections.txt
	@echo "patch: $(ECO_PATCH_GIVEN), $$(grep -c '^gate' $(ECO_PATCH_DIR)/connections.txt) gates, \
	  $$(grep -c '^flop' $(ECO_PATCH_DIR)/connections.txt) new registers, $$(grep -c '^rewire' $(ECO_PATCH_DIR)/connections.txt) loads rewired"
	touch $@
else
$(call eco_stamp,patch).done: $(call eco_stamp,patch).key
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --patched $(ECO_SYNTH_NETLIST) --base $(ECO_BASE_DEF) \
	  --liberty "$(ECO_LIBERTY)" --spare-mix flow/spares.mk --map-command "gatesyn tools/eco_map.tcl" \
	  --prove-command $(CURDIR)/tools/eco_prove.sh \
	  --clock-avoid '$(ECO_CLOCK_AVOID)' --arrivals $(ECO_DIR)/arrivals.txt --out $(ECO_PATCH_DIR) $(ECO_PATCH_ARGS) \
	  > $(ECO_PATCH_DIR)/derivation.log 2>&1 || { tail -30 $(ECO_PATCH_DIR)/derivation.log; exit 1; }
	@grep -h '^patch\|^proof' $(ECO_PATCH_DIR)/derivation.log
	touch $@
endif

.PHONY: eco-patch
eco-patch: $(call eco_stamp,patch).done

# Binding on release 1.2's routed database, in laypnr (flow/eco_bind.tcl).
# Every new register must be listed in eco/unscanned.txt.
$(call eco_stamp,bind).key: $(call eco_stamp,patch).done FORCE
	$(call eco_key,$(ECO_BASE_ODB) $(ECO_PATCH_DIR)/connections.txt flow/eco_bind.tcl flow/eco_util.tcl eco/unscanned.txt \
	  $(ECO_BASE_REGISTERS))

$(call eco_stamp,bind).done: $(call eco_stamp,bind).key
	for register in $$(awk '$$1 == "flop" { print $$2 }' $(ECO_PATCH_DIR)/connections.txt); do \
	  awk -v name="$$register" '$$1 == name { found = 1 } END { exit !found }' eco/unscanned.txt \
	    || { echo "eco-bind: new register $$register is not in eco/unscanned.txt"; exit 1; }; \
	done
	rm -f $(ECO_DIR)/edited.def $(ECO_DIR)/bound_nets.txt
	ECO_ODB=$(ECO_BASE_ODB) ECO_CONNECTIONS=$(ECO_PATCH_DIR)/connections.txt \
	  ECO_EDITED_DEF=$(ECO_DIR)/edited.def ECO_CHANGED_NETS=$(ECO_DIR)/bound_nets.txt \
	  ECO_SPARES_RECORD=$(ECO_DIR)/bound_spares.txt ECO_REGISTER_MAP=$(ECO_DIR)/registers.txt \
	  $(PNR_EXE) -no_splash -exit flow/eco_bind.tcl > $(ECO_DIR)/bind.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/bind.log; exit 1; }
	$(if $(ECO_BASE_REGISTERS),cat $(ECO_BASE_REGISTERS) >> $(ECO_DIR)/registers.txt)
	@grep -h '^free spares\|^bound' $(ECO_DIR)/bind.log
	touch $@

.PHONY: eco-bind
eco-bind: $(call eco_stamp,bind).done

# Spare buffers on the patch's nets, in laypnr (flow/eco_buffer.tcl), until
# the estimate shows ECO_BUFFER_TARGET of setup slack through the patch (ps).
# The routed patch is slower than its wires estimated from the placement: on
# the path from u_regs.lock_hold[1] to u_link_ctrl.hold_count[4] sign-off
# read 908 ps of data delay where the estimate gave 794, so the estimate's
# late data delays are derated by ECO_BUFFER_DERATE. Its slews read about
# 1.45 times low as well, so a patch net whose slowest edge exceeds
# ECO_BUFFER_SLEW (ps) gets a buffer for the limit of 320 ps. Each buffer
# drives a new net, which joins the changed nets. With these settings 14
# buffers went in, the estimate stopped at +2.3 ps with no net left to
# split, and sign-off read +18 ps of setup at SS on the routed patch.
ECO_BUFFER_TARGET ?= 25
ECO_BUFFER_DERATE ?= 1.15
ECO_BUFFER_SLEW   ?= 180
ECO_BUFFER_ROUNDS ?= 40
ECO_BUFFERED_DEF  := $(ECO_DIR)/buffered.def

$(call eco_stamp,buffer).key: $(call eco_stamp,bind).done FORCE
	@mkdir -p $(@D) && echo '$(ECO_BUFFER_TARGET) $(ECO_BUFFER_DERATE) $(ECO_BUFFER_SLEW) $(ECO_BUFFER_ROUNDS)' \
	  > $(@D)/buffer.args
	$(call eco_key,$(ECO_DIR)/edited.def $(ECO_DIR)/bound_nets.txt $(ECO_DIR)/bound_spares.txt \
	  $(TOP_SDC_FUNC) $(GRADE_TABLE) $(ECO_LIBERTY) flow/eco_buffer.tcl flow/eco_util.tcl $(@D)/buffer.args)

$(call eco_stamp,buffer).done: $(call eco_stamp,buffer).key
	rm -f $(ECO_BUFFERED_DEF) $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/spares.txt
	ECO_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" ECO_LIBS="$(ECO_LIBERTY)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_DEF=$(ECO_DIR)/edited.def ECO_SDC=$(TOP_SDC_FUNC) \
	  ECO_NETS=$(ECO_DIR)/bound_nets.txt ECO_SPARES=$(ECO_DIR)/bound_spares.txt \
	  ECO_BUFFER_TARGET=$(ECO_BUFFER_TARGET) ECO_BUFFER_DERATE=$(ECO_BUFFER_DERATE) ECO_BUFFER_SLEW=$(ECO_BUFFER_SLEW) \
	  ECO_BUFFER_ROUNDS=$(ECO_BUFFER_ROUNDS) ECO_BUFFERED_DEF=$(ECO_BUFFERED_DEF) \
	  ECO_BUFFERED_NETS=$(ECO_DIR)/changed_nets.txt ECO_BUFFERED_SPARES=$(ECO_DIR)/spares.txt \
	  $(PNR_EXE) -no_splash -threads $(PNR_CORES) -exit flow/eco_buffer.tcl > $(ECO_DIR)/buffer.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/buffer.log; exit 1; }
	@grep -h '^patch\|^buffered' $(ECO_DIR)/buffer.log
	touch $@

.PHONY: eco-buffer
eco-buffer: $(call eco_stamp,buffer).done

# Timing through the bound spares before routing, with wires estimated from
# the placement: a miss of setup or hold fails.
$(call eco_stamp,timing).key: $(call eco_stamp,buffer).done FORCE
	$(call eco_key,$(ECO_BUFFERED_DEF) $(TOP_SDC_FUNC) $(GRADE_TABLE) flow/eco_timing.tcl)

$(call eco_stamp,timing).done: $(call eco_stamp,timing).key
	$(call eco_timing,check,$(ECO_BUFFERED_DEF),$(ECO_DIR)/timing.txt) > $(ECO_DIR)/timing.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/timing.log; exit 1; }
	@grep -h '^patch' $(ECO_DIR)/timing.log
	@! grep -q '^patch .*worst slack -' $(ECO_DIR)/timing.log || { echo "eco-timing: the patch misses timing"; exit 1; }
	touch $@

.PHONY: eco-timing
eco-timing: $(call eco_stamp,timing).done

# Proof before routing: the netlist of the edited DEF against the patched
# synthesis, in eqcheck. Both copies drop the scan outputs, which the
# synthesis ties, and the spare flops that hold new registers take the
# registers' names (build/eco/registers.txt).
ECO_EQ_DIR     := $(ECO_DIR)/eqcheck
ECO_EQ_THREADS ?= 4

$(call eco_stamp,equiv).key: $(call eco_stamp,buffer).done FORCE
	$(call eco_key,$(ECO_BUFFERED_DEF) $(ECO_DIR)/registers.txt $(ECO_SYNTH_NETLIST) \
	  tools/eqcheck/eco.yaml.in tools/eqcheck/eco_netlist.tcl)

$(call eco_stamp,equiv).done: $(call eco_stamp,equiv).key
	$(call eco_eqcheck,$(ECO_BUFFERED_DEF),$(ECO_EQ_DIR),)
	@test "$$(cat $(ECO_EQ_DIR)/status)" = 0 || { echo "eco-equiv: FAIL (exit $$(cat $(ECO_EQ_DIR)/status))"; exit 1; }
	touch $@

.PHONY: eco-equiv
eco-equiv: $(call eco_stamp,equiv).done

# The bad case counts only a proof of difference (exit 1):
# tests/cases/eco_equiv_bad.tcl feeds a new register its own output.
.PHONY: eco-equiv-bad
eco-equiv-bad: $(call eco_stamp,buffer).done
	$(call eco_eqcheck,$(ECO_BUFFERED_DEF),$(ECO_EQ_DIR)_bad,$(CURDIR)/tests/cases/eco_equiv_bad.tcl)
	@if [ "$$(cat $(ECO_EQ_DIR)_bad/status)" = 1 ]; then echo "eco-equiv-bad: the damaged register was found"; \
	else echo "eco-equiv-bad: FAIL (exit $$(cat $(ECO_EQ_DIR)_bad/status), a difference was expected)"; exit 1; fi

# $(1) DEF, $(2) folder, $(3) edits made to the copy, $(4) a netlist read in
# place of the DEF; eqcheck's exit code goes to $(2)/status
define eco_eqcheck
	rm -rf $(2)
	mkdir -p $(2)/in
	ECO_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" ECO_DEF=$(1) ECO_EDITS=$(3) ECO_VERILOG=$(4) \
	  ECO_REGISTER_MAP=$(ECO_DIR)/registers.txt ECO_NETLIST=$(2)/in/edited.v \
	  $(PNR_EXE) -no_splash -exit tools/eqcheck/eco_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { tail -20 $(2)/netlist.log; exit 1; }
	@grep -h '^eco netlist' $(2)/netlist.log
	perl -0pe 's/,\s*scan_out\s*\);/);/; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
	  $(ECO_SYNTH_NETLIST) > $(2)/in/golden.v
	@grep -q 'wire .*scan_out;' $(2)/in/golden.v || { echo "eco-equiv: scan_out stays a port of the golden copy"; exit 1; }
	cp $(ECO_DIR)/reference.v.boxes $(2)/in/
	sed -e "s|@NETLIST@|edited.v|" -e "s|@THREADS@|$(ECO_EQ_THREADS)|" \
	    -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(eq_clocks_top)|" tools/eqcheck/eco.yaml.in > $(2)/job.yaml
	cd $$(realpath $(2)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; tail -3 eqcheck.out; }
endef
