# 125 MHz speed grade: flow variant g125

# The grade is built from source in its own flow variant, from its own
# design description, constraints and configuration, and reads no database
# of the 117.5 MHz revisions. Its thread count is fixed, because placement
# and routing depend on it.
G125_VARIANT ?= g125
G125_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/$(G125_VARIANT)
G125_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/sgm_engine/$(G125_VARIANT)
G125_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/sgm_engine/$(G125_VARIANT)
G125_CPUS ?= 8-14
G125_THREADS := 7
G125_CONFIG := $(CURDIR)/g125/flow/config.mk
G125_ORFS = taskset -c $(G125_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(G125_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(G125_VARIANT) NUM_CORES=$(G125_THREADS)
G125_OPENROAD = taskset -c $(G125_CPUS) openroad -no_init -no_splash -threads $(G125_THREADS) -exit

# Stage inputs: the grade's files and the shared hooks that each stage reads
G125_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sgm_engine_125.json"))["files"]))')
G125_SYNTH_INPUTS = designs/sgm_engine_125.json $(G125_RTL) $(wildcard g125/constraints/*.sdc) \
	g125/flow/config.mk g125/flow/synth.mk flow/config.mk flow/synth.mk
G125_FLOORPLAN_INPUTS = g125/flow/floorplan.mk g125/flow/route.mk g125/flow/fastroute.tcl $(FLOORPLAN_INPUTS)
G125_PLACE_INPUTS = g125/flow/place.mk $(wildcard g125/flow/place_*.tcl) $(PLACE_INPUTS)
G125_CTS_INPUTS = g125/flow/cts.mk $(wildcard g125/flow/cts_*.tcl) g125/flow/clock_split.tcl g125/flow/sram_loops.tcl $(CTS_INPUTS)
G125_ROUTE_INPUTS = g125/flow/route.mk g125/flow/fastroute.tcl g125/flow/grt_post.tcl g125/flow/clock_split.tcl $(ROUTE_INPUTS)

.PHONY: g125-synth g125-floorplan g125-global-place g125-place g125-cts g125-grt g125-route g125-finish g125-closure \
	g125-final g125-placed-timing g125-check-floorplan g125-early g125-layout-image

g125-synth:
	@flow/stage.sh g125-synth $(G125_RESULTS)/1_synth.odb "" $(G125_SYNTH_INPUTS) -- \
		$(G125_ORFS) do-yosys-canonicalize do-yosys do-1_synth

g125-floorplan: g125-synth
	@flow/stage.sh g125-floorplan $(G125_RESULTS)/2_floorplan.odb $(G125_RESULTS)/1_synth.inputs.sha256 \
		$(G125_FLOORPLAN_INPUTS) -- $(G125_ORFS) do-floorplan

# Global placement alone, with the scan chains and the placement gate, for CI
g125-global-place: g125-floorplan
	@flow/stage.sh g125-global-place $(G125_RESULTS)/3_3_place_gp.odb $(G125_RESULTS)/2_floorplan.inputs.sha256 \
		$(G125_PLACE_INPUTS) -- $(G125_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

g125-place: g125-floorplan
	@flow/stage.sh g125-place $(G125_RESULTS)/3_place.odb $(G125_RESULTS)/2_floorplan.inputs.sha256 \
		$(G125_PLACE_INPUTS) -- $(G125_ORFS) do-place

g125-cts: g125-place
	@flow/stage.sh g125-cts $(G125_RESULTS)/4_cts.odb $(G125_RESULTS)/3_place.inputs.sha256 \
		$(G125_CTS_INPUTS) -- $(G125_ORFS) do-cts

g125-grt: g125-cts
	@flow/stage.sh g125-grt $(G125_RESULTS)/5_1_grt.odb $(G125_RESULTS)/4_cts.inputs.sha256 \
		$(G125_ROUTE_INPUTS) -- $(G125_ORFS) do-5_1_grt

g125-route: g125-grt
	@flow/stage.sh g125-route $(G125_RESULTS)/5_route.odb $(G125_RESULTS)/5_1_grt.inputs.sha256 \
		-- $(G125_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

g125-finish: g125-route
	@flow/stage.sh g125-finish $(G125_RESULTS)/6_final.gds $(G125_RESULTS)/5_route.inputs.sha256 \
		-- $(G125_ORFS) do-finish do-gds

# Setup at the slow corner after placement, with the worst paths
g125-placed-timing:
	TIMING_ODB=$(G125_RESULTS)/3_place.odb TIMING_SDC=$(G125_RESULTS)/3_place.sdc \
		$(G125_OPENROAD) flow/placed_timing.tcl | tee $(FLOW_WORK)/g125_placed_timing.txt

# Timing closure ECO on the routed database, as for the base revision, in
# two passes on parasitics extracted in sessions of their own, finished as
# the flow variant g125_closure, which the grade's sign-off reads. After
# each pass, the nets that it left on stale guides are routed again. A third
# pass stopped OpenROAD twice in run 23 (a segmentation fault in
# repair_timing's buffer removal), and the second had already found nothing
# left that it could repair. A last step (flow/slew_eco.tcl) then puts
# repeaters on the nets that routing took round the SRAMs, along the way
# round them, and takes SRAM read buffers off failing paths where the
# routed load does not need them; it ends with the stale-guide step too.
G125_FINAL := $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/$(G125_VARIANT)_closure
G125_FINAL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/sgm_engine/$(G125_VARIANT)_closure
g125_extract = env EXTRACT_ODB=$(1) EXTRACT_SPEF=$(G125_FINAL_REPORTS)/$(2) $(G125_OPENROAD) flow/extract.tcl
g125_pass = env ECO_ODB=$(1).odb ECO_SDC=$(1).sdc ECO_SPEF=$(G125_FINAL_REPORTS)/$(2) ECO_REPORTS=$(G125_FINAL_REPORTS) \
	ECO_OUT_ODB=$(G125_FINAL)/$(3).odb ECO_OUT_SDC=$(G125_FINAL)/$(3).sdc $(G125_OPENROAD) flow/closure_eco.tcl && \
	env ECO_ODB=$(G125_FINAL)/$(3).odb ECO_OUT_ODB=$(G125_FINAL)/$(3).odb ECO_REPORTS=$(G125_FINAL_REPORTS) \
	$(G125_OPENROAD) flow/stale_guides.tcl
g125_slew = env ECO_ODB=$(1).odb ECO_SDC=$(1).sdc ECO_SPEF=$(G125_FINAL_REPORTS)/$(2) ECO_REPORTS=$(G125_FINAL_REPORTS) \
	ECO_OUT_ODB=$(G125_FINAL)/$(3).odb ECO_OUT_SDC=$(G125_FINAL)/$(3).sdc SLEW_THRESHOLD=0.6 $(G125_OPENROAD) flow/slew_eco.tcl && \
	env ECO_ODB=$(G125_FINAL)/$(3).odb ECO_OUT_ODB=$(G125_FINAL)/$(3).odb ECO_REPORTS=$(G125_FINAL_REPORTS) \
	$(G125_OPENROAD) flow/stale_guides.tcl
g125-closure: g125-finish
	@mkdir -p $(G125_FINAL) $(G125_FINAL_REPORTS)
	@flow/stage.sh g125-closure $(G125_FINAL)/6_1_fill.odb $(G125_RESULTS)/6_final.inputs.sha256 \
		flow/closure_eco.tcl flow/eco_route.tcl flow/extract.tcl flow/fastroute.tcl flow/stale_guides.tcl \
		flow/slew_eco.tcl flow/repair_estimate.tcl -- \
		sh -c '$(call g125_extract,$(G125_RESULTS)/5_route.odb,6_1_start) && \
		$(call g125_pass,$(G125_RESULTS)/5_route,6_1_start,6_1_eco1) && \
		$(call g125_extract,$(G125_FINAL)/6_1_eco1.odb,6_1_eco1) && \
		$(call g125_pass,$(G125_FINAL)/6_1_eco1,6_1_eco1,6_1_eco2) && \
		$(call g125_extract,$(G125_FINAL)/6_1_eco2.odb,6_1_eco2) && \
		$(call g125_slew,$(G125_FINAL)/6_1_eco2,6_1_eco2,6_1_fill) && \
		$(call g125_extract,$(G125_FINAL)/6_1_fill.odb,6_1_fill) && \
		env ECO_REPORT_ONLY="after routing" ECO_ODB=$(G125_FINAL)/6_1_fill.odb ECO_SDC=$(G125_FINAL)/6_1_fill.sdc \
		ECO_SPEF=$(G125_FINAL_REPORTS)/6_1_fill $(G125_OPENROAD) flow/closure_eco.tcl'
	@cp $(G125_FINAL)/6_1_fill.sdc $(G125_FINAL)/5_route.sdc
	@cp $(G125_RESULTS)/scan_chains.tsv $(G125_FINAL)/scan_chains.tsv

g125-final: g125-closure
	@flow/stage.sh g125-final $(G125_FINAL)/6_final.gds $(G125_FINAL)/6_1_fill.inputs.sha256 -- \
		$(G125_ORFS) FLOW_VARIANT=$(G125_VARIANT)_closure do-6_final.sdc do-6_report do-gds

# Floorplan and scan targets on the grade's placement, by its own constraints
G125_FLOORPLAN_ODB ?= $(G125_RESULTS)/3_place.odb
g125-check-floorplan:
	CHECK_ODB=$(G125_FLOORPLAN_ODB) CHECK_SDC_DIR=g125/constraints $(G125_OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the grade's placed database
g125-early:
	signoff run signoff/sgm_engine_125.toml --early $(G125_FLOORPLAN_ODB) --out build/signoff/g125-early

# Pictures of the placed and final databases with the cells coloured by unit
G125_PICTURES := $(FLOW_WORK)/g125_pictures
g125-layout-image:
	@mkdir -p $(G125_PICTURES)
	@for database in $(G125_RESULTS)/3_place.odb $(G125_FINAL)/6_final.odb; do \
		stage=$$(basename $$database .odb); \
		UNIT_ODB=$$database UNIT_LISTING=$(G125_PICTURES)/$$stage.txt \
			$(G125_OPENROAD) g125/flow/unit_listing.tcl || exit 1; \
		python3 g125/flow/unit_picture.py $(G125_PICTURES)/$$stage.txt $(G125_PICTURES)/$$stage.png \
			"sgm_engine 125 MHz grade, $$stage" || exit 1; \
	done
