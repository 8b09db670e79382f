# Own sign-off scripts

# Every check reads the routed database unless OWN_ODB names another, for
# example OWN_ODB=$(FLOW_RESULTS)/3_place.odb before routing.
OWN_ODB ?= $(ECO_RESULTS)/6_final.odb
OWN_OUT ?= build/own
OWN_CPUS ?= 12-14
OWN_THREADS ?= 3
export OWN_THREADS
OWN_RUN = taskset -c $(OWN_CPUS)
OWN_OPENROAD = $(OWN_RUN) openroad -no_init -threads $(OWN_THREADS) -exit

.PHONY: own-checks own-checks-fault scan-shift four-state hold-share utilization \
	fault-scan-skip fault-scan-order fault-lockup-bypass fault-reset-cut fault-hold-buffers fault-extra-area \
	fault-unreadable macro-diodes antenna-strict fault-macro-diodes fault-antenna-strict

# Shift a pattern through the eight chains
scan-shift:
	$(OWN_RUN) python3 scripts/scan_shift.py --odb $(OWN_ODB) --out $(OWN_OUT)/scan_shift

# Simulate the reset in four states, on FOUR_STATE_NETLIST if given
four-state:
	$(OWN_RUN) python3 scripts/four_state.py --out $(OWN_OUT)/four_state \
		$(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST),--odb $(OWN_ODB))

# Give an OpenROAD crash a FAIL line, because the script cannot print one
own_openroad = $(OWN_OPENROAD) $(2) || { status=$$?; [ $$status -eq 1 ] || echo "$(1) FAIL openroad stopped with status $$status"; exit 1; }

# Measure the hold buffers against the standard-cell area
hold-share:
	@HOLD_ODB=$(OWN_ODB) $(call own_openroad,hold-share,scripts/hold_share.tcl)

# Measure cells and macros over the core less the keep-out
utilization:
	@UTIL_ODB=$(OWN_ODB) $(call own_openroad,utilization,scripts/utilization.tcl)

# Look for a diode beside each SRAM pin and each SRAM-driven gate
macro-diodes:
	@DIODE_ODB=$(OWN_ODB) $(call own_openroad,macro-diodes,scripts/macro_diodes_check.tcl)

# Run the kit's antenna deck with drivers and diodes counted from the
# metal that joins them, on ANTENNA_GDS; it takes half an hour or more
ANTENNA_GDS ?= $(ECO_RESULTS)/6_final.gds
ANTENNA_OUT ?= build/antenna/closure
antenna-strict:
	$(OWN_RUN) python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top sgm_engine --out $(ANTENNA_OUT) --threads $(OWN_THREADS)

# Run all five, count them and fail if any failed
OWN_CHECKS := scan-shift four-state hold-share utilization macro-diodes
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check OWN_ODB=$(OWN_ODB); then \
			passed=$$((passed + 1)); verdict=passed; \
		else \
			failed=$$((failed + 1)); verdict=FAILED; \
		fi; \
		echo "own-checks: $$check $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run every check on its damaged input and count the faults caught
OWN_FAULTS := fault-scan-skip fault-scan-order fault-lockup-bypass fault-reset-cut fault-hold-buffers fault-extra-area \
	fault-macro-diodes fault-antenna-strict fault-unreadable
own-checks-fault:
	@mkdir -p $(OWN_OUT)/fault
	@passed=0; failed=0; \
	for fault in $(OWN_FAULTS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$fault OWN_ODB=$(OWN_ODB); then \
			passed=$$((passed + 1)); verdict="caught"; \
		else \
			failed=$$((failed + 1)); verdict="MISSED"; \
		fi; \
		echo "own-checks-fault: $$fault $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "own-checks-fault: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run a check that must fail with its own FAIL line: $(1) name, $(2) command,
# and $(3) if given, text that the FAIL line must hold
define own_expect_fail
	@echo "$(1): running the check on a damaged input, log $(OWN_OUT)/fault/$(1).log"
	@if ( $(2) ) > $(OWN_OUT)/fault/$(1).log 2>&1; then \
		tail -n 5 $(OWN_OUT)/fault/$(1).log; \
		echo "$(1): the check passed on a damaged input"; exit 1; \
	elif ! tail -n 1 $(OWN_OUT)/fault/$(1).log | grep -q -E '^[a-z-]+ FAIL '; then \
		tail -n 5 $(OWN_OUT)/fault/$(1).log; \
		echo "$(1): the check stopped without its FAIL line"; exit 1; \
	elif ! tail -n 1 $(OWN_OUT)/fault/$(1).log | grep -q -F '$(3)'; then \
		tail -n 1 $(OWN_OUT)/fault/$(1).log; \
		echo "$(1): the check failed, but not with '$(3)'"; exit 1; \
	else \
		tail -n 1 $(OWN_OUT)/fault/$(1).log; \
		echo "$(1): the check failed as it must"; \
	fi
endef

# Skip one flop of chain 3 in the scan path
OWN_CHAINS = $(dir $(OWN_ODB))scan_chains.tsv
SCAN_SKIP_CHECK = $(OWN_RUN) python3 scripts/scan_shift.py --netlist $(OWN_OUT)/fault/scan_skip.v --chains $(OWN_CHAINS) --out $(OWN_OUT)/fault/scan_shift
fault-scan-skip:
	@mkdir -p $(OWN_OUT)/fault
	$(OWN_RUN) python3 scripts/own_faults.py scan-skip --odb $(OWN_ODB) --out $(OWN_OUT)/fault/scan_skip.v
	$(call own_expect_fail,$@,$(SCAN_SKIP_CHECK))

# Swap two neighbouring flops of chain 3 in a copy of the chain listing, which
# keeps every length, so only the flop-by-flop comparison can see it
SCAN_ORDER_CHECK = $(OWN_RUN) python3 scripts/scan_shift.py --odb $(OWN_ODB) --chains $(OWN_OUT)/fault/scan_order.tsv --out $(OWN_OUT)/fault/scan_shift_order
SCAN_ORDER_MISS = chain 3 position 10 (
fault-scan-order:
	@mkdir -p $(OWN_OUT)/fault
	$(OWN_RUN) python3 scripts/own_faults.py scan-order --chains $(OWN_CHAINS) --out $(OWN_OUT)/fault/scan_order.tsv
	$(call own_expect_fail,$@,$(SCAN_ORDER_CHECK),$(SCAN_ORDER_MISS))

# Take the lockup latch out of chain 7, which only the run with clk_core late can see
LOCKUP_BYPASS_CHECK = $(OWN_RUN) python3 scripts/scan_shift.py --netlist $(OWN_OUT)/fault/lockup_bypass.v --chains $(OWN_CHAINS) --out $(OWN_OUT)/fault/scan_shift_lockup
fault-lockup-bypass:
	@mkdir -p $(OWN_OUT)/fault
	$(OWN_RUN) python3 scripts/own_faults.py lockup-bypass --odb $(OWN_ODB) --out $(OWN_OUT)/fault/lockup_bypass.v
	$(call own_expect_fail,$@,$(LOCKUP_BYPASS_CHECK))

# Cut the control reset off the logic
RESET_CUT_CHECK = $(OWN_RUN) python3 scripts/four_state.py --netlist $(OWN_OUT)/fault/reset_cut.v --out $(OWN_OUT)/fault/four_state
fault-reset-cut:
	@mkdir -p $(OWN_OUT)/fault
	$(OWN_RUN) python3 scripts/own_faults.py reset-cut --odb $(OWN_ODB) --out $(OWN_OUT)/fault/reset_cut.v
	$(call own_expect_fail,$@,$(RESET_CUT_CHECK))

# Add buffers named hold<N> over 15% of the cell area
fault-hold-buffers:
	@mkdir -p $(OWN_OUT)/fault
	FAULT_ODB=$(OWN_ODB) FAULT_OUT=$(OWN_OUT)/fault/hold_buffers.odb FAULT_KIND=hold $(OWN_OPENROAD) scripts/own_faults.tcl
	$(call own_expect_fail,$@,HOLD_ODB=$(OWN_OUT)/fault/hold_buffers.odb $(call own_openroad,hold-share,scripts/hold_share.tcl))

# Add cells over 12% of the free core
fault-extra-area:
	@mkdir -p $(OWN_OUT)/fault
	FAULT_ODB=$(OWN_ODB) FAULT_OUT=$(OWN_OUT)/fault/extra_area.odb FAULT_KIND=area $(OWN_OPENROAD) scripts/own_faults.tcl
	$(call own_expect_fail,$@,UTIL_ODB=$(OWN_OUT)/fault/extra_area.odb $(call own_openroad,utilization,scripts/utilization.tcl))

# Take the diode off one SRAM address pin, after the check passes with it
fault-macro-diodes:
	@mkdir -p $(OWN_OUT)/fault
	FAULT_ODB=$(OWN_ODB) FAULT_GOOD=$(OWN_OUT)/fault/diodes.odb FAULT_OUT=$(OWN_OUT)/fault/diode_missing.odb \
		$(OWN_OPENROAD) scripts/diode_faults.tcl
	DIODE_ODB=$(OWN_OUT)/fault/diodes.odb $(call own_openroad,macro-diodes,scripts/macro_diodes_check.tcl)
	$(call own_expect_fail,$@,DIODE_ODB=$(OWN_OUT)/fault/diode_missing.odb $(call own_openroad,macro-diodes,scripts/macro_diodes_check.tcl),FAIL 1 SRAM pins)

# Put a 300 um wire on one SRAM address pin, which the strict deck must
# pass with a diode beside the pin and flag without
fault-antenna-strict:
	@mkdir -p $(OWN_OUT)/fault/antenna
	$(OWN_RUN) klayout -b -r scripts/antenna_fault.py -rd output=$(CURDIR)/$(OWN_OUT)/fault/antenna/diode.gds -rd diode=1
	$(OWN_RUN) klayout -b -r scripts/antenna_fault.py -rd output=$(CURDIR)/$(OWN_OUT)/fault/antenna/bare.gds
	$(OWN_RUN) python3 scripts/antenna_strict.py --gds $(OWN_OUT)/fault/antenna/diode.gds --top antenna_fault \
		--out $(OWN_OUT)/fault/antenna/diode --threads 1
	$(call own_expect_fail,$@,$(OWN_RUN) python3 scripts/antenna_strict.py --gds $(OWN_OUT)/fault/antenna/bare.gds \
		--top antenna_fault --out $(OWN_OUT)/fault/antenna/bare --threads 1,Ant.b_Metal2)

# Truncate a copy of the database, which every check must refuse
OWN_TRUNCATED = $(OWN_OUT)/fault/truncated.odb
fault-unreadable:
	@mkdir -p $(OWN_OUT)/fault
	test -s $(OWN_ODB)
	head -c 1000000 $(OWN_ODB) > $(OWN_TRUNCATED)
	$(call own_expect_fail,$@-scan-shift,$(OWN_RUN) python3 scripts/scan_shift.py --odb $(OWN_TRUNCATED) --chains $(OWN_CHAINS) --out $(OWN_OUT)/fault/scan_shift_unreadable)
	$(call own_expect_fail,$@-four-state,$(OWN_RUN) python3 scripts/four_state.py --odb $(OWN_TRUNCATED) --out $(OWN_OUT)/fault/four_state_unreadable)
	$(call own_expect_fail,$@-hold-share,HOLD_ODB=$(OWN_TRUNCATED) $(call own_openroad,hold-share,scripts/hold_share.tcl))
	$(call own_expect_fail,$@-utilization,UTIL_ODB=$(OWN_TRUNCATED) $(call own_openroad,utilization,scripts/utilization.tcl))
	$(call own_expect_fail,$@-macro-diodes,DIODE_ODB=$(OWN_TRUNCATED) $(call own_openroad,macro-diodes,scripts/macro_diodes_check.tcl))
