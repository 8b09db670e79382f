# Hold-and-transition ECO

# The B stepping's ECO runs on the closure database in four passes and is
# finished as the flow variant "eco", which its own sign-off configuration
# reads. Each pass routes again only the nets that it touches, on
# parasitics extracted in a session of their own. The
# thread count is fixed, because the router's result depends on it.
ECO_VARIANT_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/eco
ECO_VARIANT_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/sgm_engine/eco
ECO_VARIANT_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/sgm_engine/eco
ECO_THREADS ?= 8
ECO_INPUTS = eco/eco.tcl eco/eco_antenna.tcl flow/macro_diodes.tcl flow/repair_estimate.tcl flow/extract.tcl eco/constraints/sgm_engine_b.sdc eco/constraints/sgm_engine_impl.sdc \
	constraints/sgm_engine.sdc constraints/sgm_engine_impl.sdc flow/fastroute.tcl flow/eco_route.tcl eco/eco_route.tcl mk/eco.mk
ECO_OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# Extract $(1) into the SPEF stem $(2)
eco_extract = env EXTRACT_ODB=$(1) EXTRACT_SPEF=$(ECO_VARIANT_REPORTS)/$(2) \
	$(ECO_OPENROAD) -log $(ECO_VARIANT_LOGS)/6_1_$(2)_extract.log flow/extract.tcl

# Run pass $(1) from $(2) on the SPEF stem $(3), with setup and hold
# margins $(5) and $(6), into the database stem $(7), then split its nets
# over the antenna rule in up to three rounds, each in a session of its own
eco_pass = env ECO_PASS=$(1) ECO_BASE=$(ECO_RESULTS)/6_final.odb ECO_START=$(2) \
	ECO_SPEF=$(ECO_VARIANT_REPORTS)/$(3) ECO_SETUP_MARGIN=$(5) ECO_HOLD_MARGIN=$(6) \
	ECO_REPORTS=$(ECO_VARIANT_REPORTS) ECO_OUT_ODB=$(ECO_VARIANT_RESULTS)/$(7).odb \
	ECO_OUT_SDC=$(ECO_VARIANT_RESULTS)/$(7).sdc $(ECO_OPENROAD) -log $(ECO_VARIANT_LOGS)/6_1_$(1).log eco/eco.tcl && \
	for round in 1 2 3; do env ECO_PASS=$(1) ECO_ANTENNA_ROUND=$$round ECO_REPORTS=$(ECO_VARIANT_REPORTS) \
	ECO_OUT_ODB=$(ECO_VARIANT_RESULTS)/$(7).odb $(ECO_OPENROAD) -log $(ECO_VARIANT_LOGS)/6_1_$(1)_antenna$$round.log \
	eco/eco_antenna.tcl || exit 1; done

.PHONY: eco eco-stage eco-checks eco-checks-fault eco-wire-changes

# The first pass keeps 0.1 ns of setup and 0.05 ns of hold in hand for the
# routing of its new nets, and the later ones repair what is left on their
# extracted wires. Run 13's fifth ECO had two passes, and the second pass's
# own new nets left 3 pins over the slew limit by its estimate; in run 14
# the third pass's routing left one new pin over it, so a fourth pass
# follows. A pass with nothing to repair routes nothing.
eco-stage: closure-finish
	@mkdir -p $(ECO_VARIANT_RESULTS) $(ECO_VARIANT_REPORTS) $(ECO_VARIANT_LOGS)
	@flow/stage.sh eco $(ECO_VARIANT_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.inputs.sha256 $(ECO_INPUTS) -- \
		sh -c '$(call eco_extract,$(ECO_RESULTS)/6_final.odb,start) && \
		$(call eco_pass,eco1,$(ECO_RESULTS)/6_final.odb,start,,0.1,0.05,6_1_eco1) && \
		$(call eco_extract,$(ECO_VARIANT_RESULTS)/6_1_eco1.odb,eco1) && \
		$(call eco_pass,eco2,$(ECO_VARIANT_RESULTS)/6_1_eco1.odb,eco1,,0.03,0.03,6_1_eco2) && \
		$(call eco_extract,$(ECO_VARIANT_RESULTS)/6_1_eco2.odb,eco2) && \
		$(call eco_pass,eco3,$(ECO_VARIANT_RESULTS)/6_1_eco2.odb,eco2,,0.03,0.03,6_1_eco3) && \
		$(call eco_extract,$(ECO_VARIANT_RESULTS)/6_1_eco3.odb,eco3) && \
		$(call eco_pass,eco4,$(ECO_VARIANT_RESULTS)/6_1_eco3.odb,eco3,,0.03,0.03,6_1_fill)'
	@cp $(ECO_VARIANT_RESULTS)/6_1_fill.sdc $(ECO_VARIANT_RESULTS)/5_route.sdc
	@cp $(ECO_RESULTS)/scan_chains.tsv $(ECO_VARIANT_RESULTS)/scan_chains.tsv

# Final database, reports and GDS of the ECO
eco: eco-stage
	@flow/stage.sh eco-finish $(ECO_VARIANT_RESULTS)/6_final.gds $(ECO_VARIANT_RESULTS)/6_1_fill.inputs.sha256 -- \
		$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# ECO figures against the base: cells added, resized and moved, the frozen
# set and the hold-buffer share
ECO_CHECK_BASE ?= $(ECO_RESULTS)/6_final.odb
ECO_CHECK_ODB ?= $(ECO_VARIANT_RESULTS)/6_final.odb
ECO_CHECK_OUT := build/eco_checks
ECO_CHECK_CPUS ?= $(FLOW_CPUS)
ECO_CHECK_OPENROAD = taskset -c $(ECO_CHECK_CPUS) openroad -no_init -no_splash -threads 1 -exit
eco_figures = ECO_FIGURES_BASE=$(1) ECO_FIGURES_ODB=$(2) ECO_FIGURES_CHECKS="$(3)" \
	$(ECO_CHECK_OPENROAD) scripts/eco_figures.tcl

eco-checks:
	@mkdir -p $(ECO_CHECK_OUT)
	@{ $(call eco_figures,$(ECO_CHECK_BASE),$(ECO_CHECK_ODB),); echo $$? > $(ECO_CHECK_OUT)/eco_figures.status; } 2>&1 \
		| tee $(ECO_CHECK_OUT)/eco_figures.log; \
	status=$$(cat $(ECO_CHECK_OUT)/eco_figures.status); \
	if [ $$status -ne 0 ] && ! tail -n 1 $(ECO_CHECK_OUT)/eco_figures.log | grep -q '^eco-figures FAIL '; then \
		echo "eco-figures FAIL openroad stopped with status $$status"; \
	fi; \
	exit $$status

# Report the nets of the base whose wires the ECO changed, and the clock
# nets among them; a report, not a check
eco-wire-changes:
	@mkdir -p $(ECO_CHECK_OUT)
	@WIRES_BASE=$(ECO_CHECK_BASE) WIRES_ECO=$(ECO_CHECK_ODB) \
		WIRES_REROUTED="$(wildcard $(ECO_VARIANT_REPORTS)/eco*_rerouted.txt)" \
		$(ECO_CHECK_OPENROAD) scripts/wire_changes.tcl > $(ECO_CHECK_OUT)/wire_changes.full.log 2>&1; \
	status=$$?; grep '^wire-changes' $(ECO_CHECK_OUT)/wire_changes.full.log | tee $(ECO_CHECK_OUT)/wire_changes.log; \
	if [ $$status -ne 0 ] || ! grep -q 'clock nets with changed wires' $(ECO_CHECK_OUT)/wire_changes.log; then \
		echo "wire-changes: FAIL openroad stopped with status $$status or wrote no count"; exit 1; \
	fi

# Each check must fail on a copy of the base with one fault of its kind, and
# every check must pass on the base against itself first. The database needs
# a clock tree, and ECO_FAULT_ODB names another one.
ECO_FAULT_ODB ?= $(ECO_RESULTS)/6_final.odb
ECO_FAULTS := added:added diode:added removed:added resized:resized moved:moved \
	frozen-flop:frozen frozen-clock:frozen hold-share:hold-share
eco-checks-fault:
	@mkdir -p $(ECO_CHECK_OUT)/fault
	@passed=0; failed=0; \
	if $(call eco_figures,$(ECO_FAULT_ODB),$(ECO_FAULT_ODB),) > $(ECO_CHECK_OUT)/fault/clean.log 2>&1; then \
		echo "eco-checks-fault: every check passes on the base against itself"; \
	else \
		tail -n 3 $(ECO_CHECK_OUT)/fault/clean.log; \
		echo "eco-checks-fault: the checks fail on the undamaged base, so no fault can be judged"; exit 1; \
	fi; \
	for entry in $(ECO_FAULTS) unreadable:added; do \
		fault=$${entry%%:*}; check=$${entry##*:}; \
		copy=$(ECO_CHECK_OUT)/fault/$$fault.odb; log=$(ECO_CHECK_OUT)/fault/$$fault.log; \
		echo "eco-checks-fault: $$fault, log $$log"; \
		if [ $$fault = unreadable ]; then \
			head -c 1000000 $(ECO_FAULT_ODB) > $$copy; \
		elif ! FAULT_ODB=$(ECO_FAULT_ODB) FAULT_OUT=$$copy FAULT_KIND=$$fault \
				$(ECO_CHECK_OPENROAD) scripts/eco_faults.tcl > $$log.build 2>&1; then \
			tail -n 3 $$log.build; \
			echo "eco-checks-fault: $$fault MISSED, the damaged copy was not built"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		if $(call eco_figures,$(ECO_FAULT_ODB),$$copy,$$check) > $$log 2>&1; then \
			verdict="MISSED, the check passed"; \
		elif tail -n 1 $$log | grep -q "^eco-figures FAIL "; then \
			verdict=caught; \
		else \
			verdict="MISSED, the check stopped without its FAIL line"; \
		fi; \
		tail -n 1 $$log; \
		echo "eco-checks-fault: $$fault $$verdict"; \
		if [ "$$verdict" = caught ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "eco-checks-fault: $$passed caught, $$failed missed"; \
	[ $$failed -eq 0 ]
