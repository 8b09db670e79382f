# Sign-off

# Build the three revisions, sign each one off, run the own checks on each
# database, the ECO's figures and the hand-off views, and fail if any of
# them failed. The base revision and the 125 MHz grade are built side by
# side on their own CPUs. The base and grade sign-offs then run beside the
# B stepping's ECO, and the B sign-off follows it. Run it in a clean
# checkout to rebuild from source.
SIGNOFF_ECO_CONFIG := signoff/sgm_engine_eco.toml
SIGNOFF_G125_CONFIG := signoff/sgm_engine_125.toml
SIGNOFF_BASE_CPUS ?= 8-11
SIGNOFF_G125_CPUS ?= 12-14
SIGNOFF_ECO_CPUS ?= 0-7

# Databases of release 1.0 that the release run must rebuild bit for bit
RELEASE_MD5 := runs/release-1.0.md5

.PHONY: signoff signoff-build release-md5

# Build the base through the closure ECO on FLOW_CPUS and the grade on
# G125_CPUS at the same time
signoff-build:
	@mkdir -p build
	@echo "signoff: building the base on CPUs $(FLOW_CPUS) and the grade on CPUs $(G125_CPUS)"
	@status=0; \
	$(MAKE) --no-print-directory closure-finish > build/flow_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory g125-final > build/flow_g125.log 2>&1 || status=1; \
	wait $$base || status=1; \
	grep -h -E '^[a-z0-9-]+: (done|inputs unchanged)' build/flow_base.log build/flow_g125.log; \
	tail -n 3 build/flow_base.log build/flow_g125.log; \
	exit $$status

# Compare the rebuilt databases of release 1.0 with their recorded MD5s
release-md5:
	@md5sum -c $(RELEASE_MD5)

signoff: signoff-build
	@status=0; \
	taskset -c $(SIGNOFF_BASE_CPUS) signoff run $(SIGNOFF_CONFIG) -j 4 --record > build/signoff_base.log 2>&1 & base=$$!; \
	taskset -c $(SIGNOFF_G125_CPUS) signoff run $(SIGNOFF_G125_CONFIG) -j 3 --record > build/signoff_g125.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory eco FLOW_CPUS=$(SIGNOFF_ECO_CPUS) > build/eco.log 2>&1 || status=1; tail -n 3 build/eco.log; \
	$(MAKE) --no-print-directory release-md5 || status=1; \
	if [ $$status = 0 ]; then \
		taskset -c $(SIGNOFF_ECO_CPUS) signoff run $(SIGNOFF_ECO_CONFIG) -j 8 --record > build/signoff_eco.log 2>&1 || status=1; \
		tail -n 3 build/signoff_eco.log; \
	fi; \
	wait $$base || status=1; tail -n 3 build/signoff_base.log; \
	wait $$grade || status=1; tail -n 3 build/signoff_g125.log; \
	$(MAKE) --no-print-directory own-checks OWN_OUT=build/own/closure || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(ECO_VARIANT_RESULTS)/6_final.odb OWN_OUT=build/own/eco || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_ODB=$(G125_FINAL)/6_final.odb OWN_OUT=build/own/g125 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory layout-image-final || status=1; \
	$(MAKE) --no-print-directory g125-layout-image || status=1; \
	exit $$status
