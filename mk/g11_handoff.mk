# Hand-off views of the 1.1 GHz grade and their checks (make include, from
# the project's root), in build/g11/handoff/LEVEL:
#
#   make g11-handoff             GDS, LEF, Liberty at SS TT FF, netlist, SPEF, SDC
#   make g11-handoff-checks      every check of make handoff-checks on the grade's
#                                views, the netlists against sign-off's proof, and
#                                the top's pins against the 1.0 GHz part's
#   make g11-handoff-checks-bad  each check on a damaged view, and each part's
#                                release check on the other part's views
#
# The grade has no ECO, so the views of both levels come from its own routed
# quad and top (build/g11/layout) and from sign-off's extraction of the
# grade's configurations. A second make runs the rules of make handoff and
# make handoff-checks with the grade's layout, sign-off folders, abstract
# and constraint files on its command line. The views keep the 1.0 GHz
# part's file names, so the constraint files are named without _g11.

G11_HANDOFF      ?= $(BUILD)/g11/handoff
G11_QUAD_SIGNOFF ?= $(BUILD)/g11/signoff/vborx_quad_g11
G11_TOP_SIGNOFF  ?= $(BUILD)/g11/signoff/vborx_g11

# the 1.0 GHz part's views, which make handoff writes, and its released
# layouts (DEF and GDS without their extension)
G10_HANDOFF     ?= $(BUILD)/handoff
G10_QUAD_LAYOUT ?= $(BUILD)/quad/final
G10_TOP_LAYOUT  ?= $(ECO_DIR)/final

g11_handoff = $(MAKE) --no-print-directory HANDOFF_GRADE=g11 HANDOFF=$(G11_HANDOFF) \
	handoff_def_quad=$(G11_DIR)/quad/final.def handoff_gds_quad=$(G11_DIR)/quad/final.gds \
	'handoff_made_quad=$(G11_DIR)/quad/final.def $(G11_DIR)/quad/final.gds' \
	handoff_signoff_quad=$(G11_QUAD_SIGNOFF) \
	handoff_def_top=$(G11_DIR)/top/final.def handoff_gds_top=$(G11_DIR)/top/final.gds \
	'handoff_made_top=$(G11_DIR)/top/final.def $(G11_DIR)/top/final.gds' \
	handoff_signoff_top=$(G11_TOP_SIGNOFF) \
	handoff_quad_views=$(G11_DIR)/quad/abstract \
	handoff_top_sdc=$(G11_DIR)/top/pnr/results/asap7/top/base/6_final.sdc \
	handoff_top_sdc_made=$(G11_DIR)/top/pnr/results/asap7/top/base/6_final.sdc \
	handoff_sdc_quad=constraints/vborx_quad_%_g11.sdc handoff_sdc_top=constraints/vborx_%_g11.sdc \
	handoff_netlist_proof=g11-inner-netlist-proof G10_HANDOFF=$(G10_HANDOFF)

.PHONY: g11-handoff g11-handoff-checks g11-handoff-checks-bad g11-handoff-cross-bad
g11-handoff:
	$(g11_handoff) handoff

g11-handoff-checks:
	$(g11_handoff) -k handoff-checks g11-inner-lef-match

g11-handoff-checks-bad:
	@status=0; \
	$(g11_handoff) -k handoff-lef-pins-bad handoff-ports-bad handoff-timing-bad \
	  g11-inner-netlist-proof-bad g11-inner-lef-match-bad || status=1; \
	$(MAKE) --no-print-directory g11-handoff-cross-bad || status=1; \
	exit $$status

# Each part's release check on the other part's views, both levels: the
# grade's layout against the 1.0 GHz views, and the 1.0 GHz layout against
# the grade's. Every view must fail, and so must the grade's proof check on
# the 1.0 GHz top's netlist. Neither part's views are made here.
g11_cross_views = $(foreach part,$(G10_HANDOFF) $(G11_HANDOFF),$(addprefix $(part)/,quad/vborx_quad.v top/vborx.v \
	$(addprefix top/vborx_,slow.lib typical.lib fast.lib)))
g11_cross_logs  = $(1)/work/top/logs/asap7/top/base
g11_cross_check = python3 scripts/check_handoff_release.py --name $(1) --def $(2).def --gds $(2).gds $(if $(3),--logs $(3))
g11_cross_quad  = '^FAIL GDS: ' '^FAIL netlist: ' '^FAIL SPEF SS: ' '^FAIL SPEF TT: ' '^FAIL SPEF FF: '
g11_cross_top   = $(g11_cross_quad) '^FAIL Liberty slow and LEF: made from ' '^FAIL Liberty typical: made from ' \
	'^FAIL Liberty fast: made from '

g11-handoff-cross-bad:
	@for view in $(g11_cross_views); do \
	  test -f $$view || { echo "g11-handoff-cross-bad: no $$view (make handoff and make g11-handoff write the views)"; exit 1; }; \
	done
	$(call expect_failure,$(G11_HANDOFF)/checks/bad/cross_g10_quad.log,\
	  $(call g11_cross_check,$(G10_HANDOFF)/quad/vborx_quad,$(G11_DIR)/quad/final),$(g11_cross_quad))
	$(call expect_failure,$(G11_HANDOFF)/checks/bad/cross_g10_top.log,\
	  $(call g11_cross_check,$(G10_HANDOFF)/top/vborx,$(G11_DIR)/top/final,$(call g11_cross_logs,$(G10_HANDOFF))),\
	  $(g11_cross_top))
	$(call expect_failure,$(G11_HANDOFF)/checks/bad/cross_g10_proof.log,\
	  python3 scripts/check_handoff_proof.py --netlist $(G10_HANDOFF)/top/vborx.v --def $(G10_TOP_LAYOUT).def \
	    --signoff $(G11_TOP_SIGNOFF),\
	  '^FAIL DEF: ' '^FAIL netlist: ')
	$(call expect_failure,$(G11_HANDOFF)/checks/bad/cross_g11_quad.log,\
	  $(call g11_cross_check,$(G11_HANDOFF)/quad/vborx_quad,$(G10_QUAD_LAYOUT)),$(g11_cross_quad))
	$(call expect_failure,$(G11_HANDOFF)/checks/bad/cross_g11_top.log,\
	  $(call g11_cross_check,$(G11_HANDOFF)/top/vborx,$(G10_TOP_LAYOUT),$(call g11_cross_logs,$(G11_HANDOFF))),\
	  $(g11_cross_top))

# Targets of the second make alone, where HANDOFF is the grade's folder
ifeq ($(HANDOFF_GRADE),g11)

# Sign-off proves each level's final netlist equal to the synthesized one
# (equiv) and to the RTL (rtl). Its report must name the released DEF among
# its inputs and pass both checks, and the netlist that it proved must join
# the same pins as the hand-off netlist.
g11_proof = python3 scripts/check_handoff_proof.py --netlist $(1) --def $(handoff_def_$(2)) --signoff $(handoff_signoff_$(2))

.PHONY: g11-inner-netlist-proof g11-inner-netlist-proof-bad g11-inner-lef-match g11-inner-lef-match-bad
g11-inner-netlist-proof: $(call handoff_base,quad).v $(call handoff_base,top).v
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(foreach level,quad top,\
	  $(call g11_proof,$(call handoff_base,$(level)).v,$(level)) > $(HANDOFF_CHECKS)/proof_$(level).log 2>&1 || status=1; \
	  cat $(HANDOFF_CHECKS)/proof_$(level).log;) \
	exit $$status

# sign-off's report with equiv failed and no input equal to the DEF, and the
# proved netlist with the nets on two inputs of one cell swapped
# (tests/cases/handoff_proof_g11_bad.py)
g11-inner-netlist-proof-bad: $(call handoff_base,quad).v
	@mkdir -p $(HANDOFF_CHECKS)/bad
	python3 tests/cases/handoff_proof_g11_bad.py $(handoff_signoff_quad) $(HANDOFF_CHECKS)/bad/proof
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/proof.log,\
	  $(call g11_proof,$(call handoff_base,quad).v,quad) --report $(HANDOFF_CHECKS)/bad/proof/report.json \
	    --proved $(HANDOFF_CHECKS)/bad/proof/final.v,\
	  '^FAIL DEF: ' '^FAIL equiv: ' '^FAIL netlist: ')

# The grade keeps the 1.0 GHz part's outline and pins, so the top's LEF must
# give every pin the same name, direction, layers and shapes in the same
# places as the 1.0 GHz hand-off top's LEF.
g11_lef_match = python3 scripts/check_lef_match.py $(G10_HANDOFF)/top/vborx.lef $(1)

g11-inner-lef-match: $(call handoff_base,top).lef
	@mkdir -p $(HANDOFF_CHECKS)
	@$(call g11_lef_match,$<) > $(HANDOFF_CHECKS)/lef_match.log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECKS)/lef_match.log; exit $$status

# cclk one track higher, mclk on M6 and irq left out
# (tests/cases/handoff_lef_match_g11_bad.tcl)
g11-inner-lef-match-bad: $(call handoff_base,top).lef
	@mkdir -p $(HANDOFF_CHECKS)/bad
	tclsh tests/cases/handoff_lef_match_g11_bad.tcl $< $(HANDOFF_CHECKS)/bad/vborx.lef
	$(call expect_failure,$(HANDOFF_CHECKS)/bad/lef_match.log,\
	  $(call g11_lef_match,$(HANDOFF_CHECKS)/bad/vborx.lef),\
	  '^FAIL cclk: .*shapes' '^FAIL mclk: on M6' '^FAIL irq: ')
endif
