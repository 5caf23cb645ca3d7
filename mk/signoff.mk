# Sign-off from a clean checkout: every level built to GDS, the released
# metal-only ECO made on release 1.2's top, then the sign-off command on the
# quad, the top and the ECO'd top (one whole run at a time, since each
# takes most of the machine's memory), then the project's own checks on the
# final layouts with sign-off's parasitics, the same on the ECO'd top, and
# the top's routed clock trees against their estimates. The 1.1 GHz grade
# follows, level by level, with the same checks on its own layouts. Every
# step runs even after a miss, and the target fails if any of them did.
SIGNOFF_JOBS ?= 8

# The release bars apply to every configuration, and compare its figures
# with runs/signoff.csv. Sign-off refuses to write that record in the same
# run, so a working run passes SIGNOFF_BARS= and records its figures
# instead.
SIGNOFF_BARS ?= --release
signoff_flags = $(if $(strip $(SIGNOFF_BARS)),$(SIGNOFF_BARS),--record)

.PHONY: signoff signoff-g10
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-g10 || status=1; \
	$(MAKE) --no-print-directory g11-signoff || status=1; \
	exit $$status

signoff-g10: quad-final quad-abstract top-final eco-final
	@status=0; \
	signoff run signoff/vborx_quad.toml -j $(SIGNOFF_JOBS) $(signoff_flags) || status=1; \
	signoff run signoff/vborx.toml -j $(SIGNOFF_JOBS) $(signoff_flags) || status=1; \
	signoff run signoff/vborx_eco.toml -j $(SIGNOFF_JOBS) $(signoff_flags) || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_JOBS=$(SIGNOFF_JOBS) \
	  HOLD_RUN="make signoff at commit $$(git rev-parse --short HEAD)" || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory eco-checks CHECK_JOBS=$(SIGNOFF_JOBS) \
	  HOLD_RUN="make signoff at commit $$(git rev-parse --short HEAD), the ECO'd top" || status=1; \
	$(MAKE) --no-print-directory top-clock-excess PNR_CORES=$(SIGNOFF_JOBS) || status=1; \
	exit $$status

# the grade: both levels laid out from committed files, then sign-off of
# each, then the project's checks on the grade's final layouts
G11_SIGNOFF_OUT ?= $(BUILD)/g11/signoff

.PHONY: g11-signoff g11-layout
g11-layout: g11-source
	$(MAKE) --no-print-directory g11-quad-abstract g11-check-quad g11-top-final G11_CORES=$(SIGNOFF_JOBS)

g11-signoff: g11-layout
	@status=0; \
	signoff run signoff/vborx_quad_g11.toml -j $(SIGNOFF_JOBS) $(signoff_flags) \
	  --out $(G11_SIGNOFF_OUT)/vborx_quad_g11 || status=1; \
	signoff run signoff/vborx_g11.toml -j $(SIGNOFF_JOBS) $(signoff_flags) \
	  --out $(G11_SIGNOFF_OUT)/vborx_g11 || status=1; \
	$(MAKE) --no-print-directory -k g11-checks CHECK_JOBS=$(SIGNOFF_JOBS) \
	  HOLD_RUN="make signoff at commit $$(git rev-parse --short HEAD), the 1.1 GHz grade" || status=1; \
	$(MAKE) --no-print-directory g11-top-clock-excess G11_CORES=$(SIGNOFF_JOBS) || status=1; \
	exit $$status
