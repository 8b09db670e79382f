# Hand-off views

# Each revision is a flow variant: closure for the base database, eco for
# the hold-and-transition ECO and g125_closure for the 125 MHz grade.
# VIEW_VARIANTS=closure writes only the first.
VIEW_VARIANTS ?= closure eco g125_closure
VIEW_CPUS ?= 9-10
VIEW_THREADS ?= 2
VIEW_OUT := build/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_FILES := sgm_engine.gds sgm_engine.lef sgm_engine.v \
	$(foreach corner,$(VIEW_CORNERS),sgm_engine_$(corner).lib sgm_engine_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),sgm_engine_$(mode).sdc)
VIEW_OPENROAD = taskset -c $(VIEW_CPUS) openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit

# Constraints folder of each revision, constraints/ unless named here
VIEW_CONSTRAINTS_eco ?= eco/constraints
VIEW_CONSTRAINTS_g125_closure ?= g125/constraints
VIEW_CONSTRAINTS = $(or $(VIEW_CONSTRAINTS_$(VIEW_VARIANT)),constraints)

VIEW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/$(VIEW_VARIANT)
VIEW_DIR = $(VIEW_OUT)/$(VIEW_VARIANT)
VIEW_WORK = $(VIEW_DIR)/work

.PHONY: views views-variant views-check

# Check every database first, so that a missing ECO stops the target before
# the base views are rewritten
views:
	@for variant in $(VIEW_VARIANTS); do \
		for file in 6_final.odb 6_final.gds; do \
			path=$(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/$$variant/$$file; \
			if [ ! -s $$path ]; then \
				echo "views: FAIL no $$file for variant $$variant ($$path), build it first"; \
				exit 1; \
			fi; \
		done; \
	done
	@for variant in $(VIEW_VARIANTS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory views-variant VIEW_VARIANT=$$variant || exit 1; \
		echo "views: $$variant written in $$(($$(date +%s) - start)) s"; \
	done
	@$(MAKE) --no-print-directory views-check

# Write every view of one revision into a fresh folder
views-variant:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_WORK)

	@echo "views: $(VIEW_VARIANT) GDS"
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/sgm_engine.gds

	@echo "views: $(VIEW_VARIANT) netlist, abstract and parasitics"
	@start=$$(date +%s); \
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) \
		$(VIEW_OPENROAD) -log $(VIEW_WORK)/layout.log flow/views_layout.tcl || exit 1; \
	echo "views: $(VIEW_VARIANT) layout views in $$(($$(date +%s) - start)) s"

	@# Resolve each mode's constraints against the typical SPEF, so that the
	@# SDC needs neither the sign-off helper nor the Tcl variables it reads
	@echo "views: $(VIEW_VARIANT) constraints from $(VIEW_CONSTRAINTS)/"
	@for mode in $(VIEW_MODES); do \
		start=$$(date +%s); \
		VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_MODE=$$mode \
		VIEW_CONSTRAINTS=$(VIEW_CONSTRAINTS)/sgm_engine_$$mode.sdc \
			$(VIEW_OPENROAD) -log $(VIEW_WORK)/sdc_$$mode.log flow/views_sdc.tcl || exit 1; \
		taskset -c $(VIEW_CPUS) tclsh flow/views_sdc_check.tcl $(VIEW_DIR)/sgm_engine_$$mode.sdc $(VIEW_DIR)/sgm_engine.v || exit 1; \
		echo "views: $(VIEW_VARIANT) $$mode constraints in $$(($$(date +%s) - start)) s"; \
	done

	@# Drop the port drivers and loads from the model's constraints, because
	@# write_timing_model counts a driving cell into every arc
	@sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' -e '/^[[:space:]]*set_load[[:space:]]/d' \
		$(VIEW_DIR)/sgm_engine_func.sdc > $(VIEW_WORK)/sgm_engine_func_model.sdc
	@echo "views: $(VIEW_VARIANT) model constraints without" \
		"$$(($$(wc -l < $(VIEW_DIR)/sgm_engine_func.sdc) - $$(wc -l < $(VIEW_WORK)/sgm_engine_func_model.sdc))) driver and load lines"
	@if grep -n '^[^#]*\(set_driving_cell\|set_load\)' $(VIEW_WORK)/sgm_engine_func_model.sdc; then \
		echo "views: FAIL a driver or load is left in the model constraints"; exit 1; \
	fi

	@# One session a corner
	@for corner in $(VIEW_CORNERS); do \
		start=$$(date +%s); \
		VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner \
		VIEW_SDC=$(VIEW_WORK)/sgm_engine_func_model.sdc \
			$(VIEW_OPENROAD) -log $(VIEW_WORK)/model_$$corner.log flow/views_model.tcl || exit 1; \
		echo "views: $(VIEW_VARIANT) $$corner model in $$(($$(date +%s) - start)) s"; \
	done

# Fail on any view that is missing or empty
views-check:
	@missing=0; \
	for variant in $(VIEW_VARIANTS); do \
		for file in $(VIEW_FILES); do \
			path=$(VIEW_OUT)/$$variant/$$file; \
			if [ -s $$path ]; then \
				echo "views: $$variant $$file $$(stat -c %s $$path) bytes"; \
			else \
				echo "views: FAIL $$variant $$file missing or empty"; \
				missing=$$((missing + 1)); \
			fi; \
		done; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: FAIL $$missing views missing or empty"; exit 1; fi; \
	echo "views: PASS $(words $(VIEW_FILES)) views for each of $(VIEW_VARIANTS)"
