# Sign-off

# Build the base revision, sign it off beside the B stepping's ECO, sign
# off the B revision, and run the own checks and the strict antenna deck on
# both, the ECO's figures, the hand-off views and the pictures. It fails if any of them
# failed. Run it in a clean checkout to rebuild from source. The 125 MHz
# grade is built and signed off by its own targets while its closure waits
# for the repaired RTL.
SIGNOFF_ECO_CONFIG := signoff/sgm_engine_eco.toml
SIGNOFF_G125_CONFIG := signoff/sgm_engine_125.toml
SIGNOFF_BASE_CPUS ?= 8-14
SIGNOFF_ECO_CPUS ?= 0-7

.PHONY: signoff signoff-build release-md5

# Build the base through the closure ECO on FLOW_CPUS
signoff-build:
	@mkdir -p build
	@echo "signoff: building the base on CPUs $(FLOW_CPUS)"
	@status=0; \
	$(MAKE) --no-print-directory closure-finish > build/flow_base.log 2>&1 || status=1; \
	grep -h -E '^[a-z0-9-]+: (done|inputs unchanged)' build/flow_base.log; \
	tail -n 3 build/flow_base.log; \
	exit $$status

# Compare databases rebuilt at release 1.0's commit with that release's MD5s
release-md5:
	@md5sum -c runs/release-1.0.md5

signoff: signoff-build
	@status=0; \
	taskset -c $(SIGNOFF_BASE_CPUS) signoff run $(SIGNOFF_CONFIG) -j 7 --record > build/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco FLOW_CPUS=$(SIGNOFF_ECO_CPUS) > build/eco.log 2>&1 || status=1; tail -n 3 build/eco.log; \
	if [ $$status = 0 ]; then \
		taskset -c $(SIGNOFF_ECO_CPUS) signoff run $(SIGNOFF_ECO_CONFIG) -j 8 --record > build/signoff_eco.log 2>&1 || status=1; \
		tail -n 3 build/signoff_eco.log; \
	fi; \
	wait $$base || status=1; tail -n 3 build/signoff_base.log; \
	$(MAKE) --no-print-directory own-checks OWN_OUT=build/own/closure || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb OWN_OUT=build/own/eco || status=1; \
	$(MAKE) --no-print-directory antenna-strict OWN_CPUS=$(SIGNOFF_BASE_CPUS) OWN_THREADS=7 \
		> build/antenna_closure.log 2>&1 & closure_antenna=$$!; \
	$(MAKE) --no-print-directory antenna-strict OWN_CPUS=$(SIGNOFF_ECO_CPUS) OWN_THREADS=8 \
		ANTENNA_GDS=$(ECO_VARIANT_RESULTS)/6_final.gds ANTENNA_OUT=build/antenna/eco > build/antenna_eco.log 2>&1 || status=1; \
	wait $$closure_antenna || status=1; tail -n 1 build/antenna_closure.log build/antenna_eco.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-wire-changes || status=1; \
	$(MAKE) --no-print-directory views VIEW_VARIANTS="closure eco" || status=1; \
	$(MAKE) --no-print-directory layout-image-final || status=1; \
	exit $$status
