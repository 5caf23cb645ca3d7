# The released top as a metal-only ECO on the routed top of release 1.2 (make
# include, from the project's root)
#
#   make eco-source       build/eco/src: rtl/, tb/, model/ and design.json with
#                         eco/rtl.patch and then eco/bench.patch applied
#   make eco-source-bad   passes only if a damaged RTL patch fails to apply
#
# The synthesis of the patched copy, the patch derivation, the binding to
# the spare cells and the proof are in tools/eco.mk.

ECO_DIR          := $(BUILD)/eco
ECO_SOURCE       := $(ECO_DIR)/src
ECO_RTL_PATCH    ?= eco/rtl.patch
ECO_BENCH_PATCH  ?= eco/bench.patch

# The released top is made in two steps, each a metal-only ECO. Release
# 1.3's ECO (eco/rtl_1_3.patch) is rebuilt on release 1.2's routed top in
# $(ECO_13_DIR), with the settings that it was released with, and must match
# release 1.3's checksums. The released ECO (eco/rtl.patch, which holds
# release 1.3's change and the later ones) then starts from that routed top,
# so that only the later change is derived, bound and routed, and release
# 1.3's patch keeps its wires and its timing. ECO_STAGE=1.3 selects the
# first step.
ECO_STAGE        ?= released
ECO_13_DIR       := $(BUILD)/eco13

ifeq ($(ECO_STAGE),1.3)
ECO_BASE_DEF     ?= $(BUILD)/top/final.def
ECO_BASE_ODB     ?= $(BUILD)/top/pnr/results/asap7/top/base/6_final.odb
ECO_BASE_SUMS    ?= eco/base.sha256
ECO_BASE_MADE    ?=
else
# Release 1.3's top has no extraction here, so the patch derivation takes its
# arrival times from wires estimated on the placement (no ECO_BASE_SPEF).
ECO_BASE_DEF       ?= $(ECO_13_DIR)/final.def
ECO_BASE_ODB       ?= $(ECO_13_DIR)/final.odb
ECO_BASE_SUMS      ?= eco/release_1_3.sha256
ECO_BASE_REGISTERS ?= $(ECO_13_DIR)/registers.txt
ECO_BASE_SPEF      ?=
ECO_BASE_MADE      ?= eco-13
ECO_PATCH_GIVEN    ?= eco/mend_1_6.connections
# The buffer step takes every spare in use for the patch's, and so would read
# release 1.3's routed patch again on wire estimates. The mend is one flop,
# three gates and three rewired loads, and takes no buffer.
ECO_BUFFER_ROUNDS  ?= 0
ECO_BUFFER_SLEW    ?= 1000000
endif

eco_stamp = $(ECO_DIR)/stamps/$(1)

# Each step has a key file holding the hash of its inputs, rewritten only when
# that hash changes, so a step reruns on a change of content and never for a
# date alone. The key's text stays beside it (stamps/STEP.inputs).
define eco_key
	@mkdir -p $(@D)
	@sha256sum $(1) | tee $(@:.key=.inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched sources
eco_source_inputs = $(sort $(shell find rtl tb model -type f)) design.json mk/eco.mk \
	$(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH))

$(call eco_stamp,source).key: FORCE
	@test -f $(ECO_RTL_PATCH) || { echo "eco-source: $(ECO_RTL_PATCH) is missing"; exit 1; }
	$(call eco_key,$(eco_source_inputs))

eco_moved_paths = def moved: if test("^(rtl|tb|model)/") then $$prefix + . else . end; \
	.files |= map(moved) | .bench.files |= map(moved) | .model |= moved

# A patch must apply exactly (no fuzz), and design.json's paths into rtl/,
# tb/ and model/ are moved into the copy, since sign-off reads them from the
# project's root.
$(call eco_stamp,source).done: $(call eco_stamp,source).key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for patch_file in $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) \
	    < $$patch_file || { echo "eco-source: $$patch_file does not apply"; exit 1; }; \
	done
	prefix=$$(realpath -s --relative-to=$(CURDIR) $(ECO_SOURCE)); \
	jq --arg prefix "$$prefix/" '$(eco_moved_paths)' $(ECO_SOURCE)/design.json > $(ECO_SOURCE)/design.json.new
	mv $(ECO_SOURCE)/design.json.new $(ECO_SOURCE)/design.json
	touch $@

.PHONY: eco-source
eco-source: $(call eco_stamp,source).done

# The copy must fail on an RTL patch whose first context line is changed.
.PHONY: eco-source-bad
eco-source-bad:
	rm -rf $(ECO_DIR)/bad
	mkdir -p $(ECO_DIR)/bad
	awk 'done == 0 && /^ / { $$0 = " damaged" substr($$0, 2); done = 1 } { print }' $(ECO_RTL_PATCH) \
	  > $(ECO_DIR)/bad/rtl.patch
	@if $(MAKE) --no-print-directory eco-source BUILD=$(ECO_DIR)/bad ECO_RTL_PATCH=$(ECO_DIR)/bad/rtl.patch \
	    > $(ECO_DIR)/bad/source.log 2>&1; then echo "eco-source-bad: the damaged patch was applied"; exit 1; fi
	@grep -q 'does not apply' $(ECO_DIR)/bad/source.log \
	  || { echo "eco-source-bad: failed for another reason"; tail -5 $(ECO_DIR)/bad/source.log; exit 1; }
	@echo "eco-source-bad: the damaged patch does not apply, as it must"

.PHONY: FORCE
FORCE:

# The base is rebuilt from committed files: its final DEF, and its cells and
# places alone, must have the checksums of the release that it stands for
# (ECO_BASE_SUMS).
$(call eco_stamp,base).key: $(ECO_BASE_MADE) FORCE
	$(call eco_key,$(ECO_BASE_DEF) $(ECO_BASE_SUMS))

$(call eco_stamp,base).done: $(call eco_stamp,base).key
	@whole=$$(sha256sum < $(ECO_BASE_DEF) | cut -c1-64); \
	  cells=$$(awk '/^COMPONENTS/,/^END COMPONENTS/' $(ECO_BASE_DEF) | sha256sum | cut -c1-64); \
	  echo "base $(ECO_BASE_DEF): $$whole, cells and places $$cells"; \
	  grep -q "^$$whole  final.def$$" $(ECO_BASE_SUMS) && grep -q "^$$cells  final.def COMPONENTS$$" $(ECO_BASE_SUMS) \
	  || { echo "FAIL the base is not the top of $(ECO_BASE_SUMS)"; exit 1; }
	touch $@

# Release 1.3's ECO as the base: routed, checked against its checksums, and
# its DEF read into a database for the binding. Its registers.txt names the
# spare flop that holds each of its registers.
.PHONY: eco-13
eco-13:
	$(MAKE) --no-print-directory eco-route eco-release-check ECO_STAGE=1.3 ECO_DIR=$(ECO_13_DIR) \
	  ECO_RTL_PATCH=eco/rtl_1_3.patch ECO_BENCH_PATCH= ECO_RELEASE_SUMS=eco/release_1_3.sha256
	$(MAKE) --no-print-directory $(ECO_13_DIR)/final.odb

$(ECO_13_DIR)/final.odb: $(ECO_13_DIR)/final.def flow/eco_base_db.tcl
	ECO_LEFS="$(picture_lefs) $(QUAD_ABSTRACT)/vborx_quad.lef" ECO_DEF=$< ECO_ODB=$@.new \
	  $(PNR_EXE) -no_splash -exit flow/eco_base_db.tcl > $(ECO_13_DIR)/final_odb.log 2>&1 \
	  || { tail -5 $(ECO_13_DIR)/final_odb.log; exit 1; }
	mv $@.new $@

$(call eco_stamp,patch).key: $(call eco_stamp,base).done

# The released ECO'd top, checked the same way against the checksums of a
# clean build of the release's commit (ECO_RELEASE_SUMS): the hand-off views
# and any later change start from it. $(1) DEF, $(2) what it should be.
ECO_RELEASE_SUMS ?= eco/release_1_6.sha256

define release_check
	whole=$$(sha256sum < $(1) | cut -c1-64); \
	  cells=$$(awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | sha256sum | cut -c1-64); \
	  echo "$(1): $$whole, cells and places $$cells"; \
	  grep -q "^$$whole  final.def$$" $(ECO_RELEASE_SUMS) && grep -q "^$$cells  final.def COMPONENTS$$" $(ECO_RELEASE_SUMS) \
	  || { echo "FAIL $(1) is not $(2) ($(ECO_RELEASE_SUMS))"; exit 1; }
endef

$(call eco_stamp,release).key: $(call eco_stamp,route).done FORCE
	$(call eco_key,$(ECO_DIR)/final.def $(ECO_RELEASE_SUMS))

$(call eco_stamp,release).done: $(call eco_stamp,release).key
	@$(call release_check,$(ECO_DIR)/final.def,the released top)
	touch $@

# the ECO's base in its place, which must fail
.PHONY: eco-release-check eco-release-check-bad
eco-release-check: $(call eco_stamp,release).done
eco-release-check-bad: $(ECO_BASE_DEF)
	@mkdir -p $(ECO_DIR)/bad_release
	@( $(call release_check,$(ECO_BASE_DEF),the released top) ) > $(ECO_DIR)/bad_release/check.log 2>&1 \
	  && { echo "eco-release-check-bad: the base passed"; exit 1; } || true
	@grep -q "^FAIL .* is not the released top" $(ECO_DIR)/bad_release/check.log \
	  || { echo "eco-release-check-bad: failed for another reason"; cat $(ECO_DIR)/bad_release/check.log; exit 1; }
	@echo "eco-release-check-bad: the base $(ECO_BASE_DEF) is refused, as it must be"

.PHONY: eco-base
eco-base: $(call eco_stamp,base).done

# The ECO'd top's flops that are in no chain: the spare flop that holds each
# register of eco/unscanned.txt, with the register and its reason
$(ECO_DIR)/unscanned.txt: $(call eco_stamp,bind).done eco/unscanned.txt
	awk 'NR == FNR { name = $$1; gsub(/[{}]/, "", name); sub(/\$$_.*$$/, "", name); spare[name] = $$2; next } \
	  /^#/ || NF == 0 { next } \
	  !($$1 in spare) { print "FAIL " $$1 " is bound to no spare flop" > "/dev/stderr"; bad = 1; next } \
	  { print spare[$$1], $$0 } END { exit bad }' $(ECO_DIR)/registers.txt eco/unscanned.txt > $@.new
	mv $@.new $@

# The whole ECO: patched, bound, proved, timed on estimates, routed and
# streamed
.PHONY: eco-final
eco-final: eco-equiv eco-timing eco-gds $(ECO_DIR)/unscanned.txt

# The project's own checks on the ECO'd top, with the parasitics that its
# sign-off extracted, and hold at every register on a clock leaf that the
# patch loads; the hold report goes to the build folder
ECO_CHECKS := $(BUILD)/checks_eco
.PHONY: eco-checks
eco-checks: $(ECO_DIR)/unscanned.txt
	@status=0; \
	$(MAKE) --no-print-directory -k checks check-leaf-hold check-leaf-hold-bad report-patch-paths \
	  CHECK_STAGE=final CHECKS=$(ECO_CHECKS) \
	  CHECK_LEAF_NETS=$(ECO_NETS) \
	  TOP_CHECK_DEF=$(ECO_DIR)/final.def TOP_SPEF=$(BUILD)/signoff/vborx_eco/parasitics/%.spef \
	  TOP_UNSCANNED=$(ECO_DIR)/unscanned.txt HOLD_TABLE=$(ECO_CHECKS)/hold_closure.rst \
	  RESET_X_FILES="$$(jq -r '.files[]' $(ECO_SOURCE)/design.json | tr '\n' ' ') $(ECO_SOURCE)/rtl/fakeregfile_64x64.sv \
	    $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	    $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ECO_SOURCE)/tb/vborx_reset_x_tb.sv" \
	  CHECK_JOBS=$(CHECK_JOBS) HOLD_RUN="$(HOLD_RUN)" || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

.PHONY: eco-check-floorplan
eco-check-floorplan: TOP_UNSCANNED = $(ECO_DIR)/unscanned.txt
eco-check-floorplan: $(ECO_DIR)/unscanned.txt $(BUILD)/top/pnr/settings.txt
	$(call check_floorplan,top,$(ECO_DIR)/final.def,final)
