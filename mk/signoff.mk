# Sign-off

# Build both revisions to GDS, sign off each one, run the own checks on
# both, the ECO's figures and the hand-off views, and fail if any failed.
# The two sign-off runs share the machine. Run it in a clean checkout to
# rebuild from source.
SIGNOFF_ECO_CONFIG := signoff/sgm_engine_eco.toml
SIGNOFF_CORES ?= 7

.PHONY: signoff
signoff: eco
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record > build/signoff_base.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) > build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$base || status=1; tail -n 3 build/signoff_base.log; \
	wait $$eco || status=1; tail -n 3 build/signoff_eco.log; \
	$(MAKE) --no-print-directory own-checks OWN_OUT=build/own/closure || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb OWN_OUT=build/own/eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory layout-image-final || status=1; \
	exit $$status
