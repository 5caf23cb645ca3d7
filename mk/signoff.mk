# Sign-off from a clean checkout: every level built to GDS, then the sign-off
# command on the quad and then the top (one whole run at a time, since each
# takes most of the machine's memory), then the project's own checks on the
# final layouts and sign-off's parasitics. Every step runs even after a miss,
# and the target fails if any of them did.
.PHONY: signoff
signoff: quad-final quad-abstract top-final
	@status=0; \
	signoff run signoff/vborx_quad.toml || status=1; \
	signoff run signoff/vborx.toml || status=1; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	exit $$status
