# Sign-off

# Build the block to GDS, run the sign-off command and the own checks, and
# fail if either failed. Run it in a clean checkout to rebuild from source.
.PHONY: signoff
signoff: closure-finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory layout-image-final || status=1; \
	exit $$status
