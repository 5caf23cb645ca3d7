# Sign-off from a clean checkout: every level built to GDS, release 1.3's
# metal-only ECO made on release 1.2's top, then the sign-off command on the
# quad, the top and the ECO'd top (one whole run at a time, since each
# takes most of the machine's memory), then the project's own checks on the
# final layouts with sign-off's parasitics, the same on the ECO'd top, and
# the top's routed clock trees against their estimates. Every step runs even
# after a miss, and the target fails if any of them did.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: quad-final quad-abstract top-final eco-final
	@status=0; \
	signoff run signoff/vborx_quad.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/vborx.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/vborx_eco.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final CHECK_JOBS=$(SIGNOFF_JOBS) \
	  HOLD_RUN="make signoff at commit $$(git rev-parse --short HEAD)" || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory eco-checks CHECK_JOBS=$(SIGNOFF_JOBS) \
	  HOLD_RUN="make signoff at commit $$(git rev-parse --short HEAD), the ECO'd top" || status=1; \
	$(MAKE) --no-print-directory top-clock-excess PNR_CORES=$(SIGNOFF_JOBS) || status=1; \
	exit $$status
