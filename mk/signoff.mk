# Sign-off

# Build both revisions to GDS, sign off each one, run the own checks on
# both, the ECO's figures and the hand-off views, and fail if any failed.
# The base revision's sign-off runs while the ECO is built, and the ECO's
# after it. Run it in a clean checkout to rebuild from source.
SIGNOFF_ECO_CONFIG := signoff/sgm_engine_eco.toml
SIGNOFF_CORES ?= 7
# CPUs of the base sign-off, beside the ECO's (FLOW_CPUS)
SIGNOFF_BASE_CPUS ?= 8-14

.PHONY: signoff
signoff: closure-finish
	@status=0; \
	taskset -c $(SIGNOFF_BASE_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco > build/eco.log 2>&1 || status=1; tail -n 3 build/eco.log; \
	if [ $$status = 0 ]; then \
		signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_CORES) --record > build/signoff_eco.log 2>&1 || status=1; \
		tail -n 3 build/signoff_eco.log; \
	fi; \
	wait $$base || status=1; tail -n 3 build/signoff_base.log; \
	$(MAKE) --no-print-directory own-checks OWN_OUT=build/own/closure || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb OWN_OUT=build/own/eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory layout-image-final || status=1; \
	exit $$status
