# Physical flow targets

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/base
FLOW_CPUS ?= 0-7
FLOW_CONFIG := $(CURDIR)/flow/config.mk
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8
OPENROAD = taskset -c $(FLOW_CPUS) openroad -no_init -threads 8 -exit

# Stage inputs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DESIGN := build/flow/synth_design.json
SYNTH_INPUTS = $(SYNTH_DESIGN) $(RTL_FILES) flow/config.mk flow/synth.mk \
	constraints/sgm_engine.sdc constraints/sgm_engine_impl.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/floorplan_post.tcl flow/keepout.tcl \
	flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/query.tcl \
	flow/macro_place.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/place_room.tcl flow/global_place_post.tcl \
	flow/scan_stitch.tcl flow/place_checks.tcl flow/detail_place_pre.tcl flow/detail_place_post.tcl
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/sgm_engine.sdc constraints/sgm_engine_impl.sdc
ROUTE_INPUTS = flow/route.mk flow/grt_post.tcl flow/macro_diodes.tcl

.PHONY: synth floorplan global-place place cts grt route finish closure closure-finish layout-image-final synth-report placed-timing layout-image check-floorplan check-floorplan-fault early flow-clean

# Hash only the parts of design.json that synthesis reads, so that a change
# to the bench's runs keeps the layout
synth:
	@mkdir -p $(FLOW_WORK)
	@python3 -c 'import json; d = json.load(open("design.json")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "clocks", "reset")}, indent=1))' > $(SYNTH_DESIGN)
	@flow/stage.sh synth $(FLOW_RESULTS)/1_synth.odb "" $(SYNTH_INPUTS) -- \
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(MAKE) --no-print-directory synth-report

floorplan: synth
	@flow/stage.sh floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/1_synth.inputs.sha256 \
		$(FLOORPLAN_INPUTS) -- $(ORFS) do-floorplan

# Global placement alone, with the scan chains and the placement gate, for CI
global-place: floorplan
	@flow/stage.sh global-place $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.inputs.sha256 \
		$(PLACE_INPUTS) -- $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: floorplan
	@flow/stage.sh place $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/2_floorplan.inputs.sha256 \
		$(PLACE_INPUTS) -- $(ORFS) do-place
	@$(MAKE) --no-print-directory check-floorplan

# Clock trees, with the SRAMs hung ahead of the registers, and repair
cts: place
	@flow/stage.sh cts $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/3_place.inputs.sha256 \
		$(CTS_INPUTS) -- $(ORFS) do-cts

# Global routing with repair and antenna diodes
grt: cts
	@flow/stage.sh grt $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/4_cts.inputs.sha256 \
		$(ROUTE_INPUTS) -- $(ORFS) do-5_1_grt

# Detailed routing and fill cells
route: grt
	@flow/stage.sh route $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_1_grt.inputs.sha256 \
		-- $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, reports and GDS
finish: route
	@flow/stage.sh finish $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/5_route.inputs.sha256 \
		-- $(ORFS) do-finish do-gds

# Timing closure ECO on the routed database, finished as the flow variant
# "closure", which sign-off reads. Between the two passes, flow/slew_eco.tcl
# puts repeaters along the way round the SRAMs on each net with a pin over
# 0.8 ns, clock nets included; in run 30 five leaf-buffer inputs of
# u_path_td's gated clock, fed from 450 um away across column C, reached
# 1.11 ns. The second pass then repairs the nets that the first pass and
# the repeaters added, and the hold that the repeaters' clock delay moves.
# The same repeater step runs once more on the second pass's result, in
# place, because that pass's fanout repair can leave a routed net over the
# limit that its estimate does not show.
# Each pass reads parasitics that flow/extract.tcl wrote in a session of its
# own, and a last session reports the result on its own extraction.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sgm_engine/closure
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/sgm_engine/closure
# Extract database $(1) into the SPEF stem $(2)
closure_extract = env EXTRACT_ODB=$(1) EXTRACT_SPEF=$(ECO_REPORTS)/$(2) $(OPENROAD) flow/extract.tcl
# Repair database $(1) on the SPEF stem $(2) into the database stem $(3)
closure_pass = env ECO_ODB=$(1).odb ECO_SDC=$(1).sdc ECO_SPEF=$(ECO_REPORTS)/$(2) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_OUT_ODB=$(ECO_RESULTS)/$(3).odb ECO_OUT_SDC=$(ECO_RESULTS)/$(3).sdc $(OPENROAD) flow/closure_eco.tcl
# Only move far port registers to a leaf buffer of their own, and route
# the changed nets, so that the first repair pass reads them extracted
closure_port = env ECO_ODB=$(1).odb ECO_SDC=$(1).sdc ECO_SPEF=$(ECO_REPORTS)/$(2) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_OUT_ODB=$(ECO_RESULTS)/$(3).odb ECO_OUT_SDC=$(ECO_RESULTS)/$(3).sdc ECO_PORT_CLOCKS=0.2 ECO_PORT_ONLY=1 \
	$(OPENROAD) flow/closure_eco.tcl
# Put repeaters on database $(1) with the SPEF stem $(2) into the database stem $(3)
closure_slew = env ECO_ODB=$(1).odb ECO_SDC=$(1).sdc ECO_SPEF=$(ECO_REPORTS)/$(2) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_OUT_ODB=$(ECO_RESULTS)/$(3).odb ECO_OUT_SDC=$(ECO_RESULTS)/$(3).sdc SLEW_THRESHOLD=0.8 $(OPENROAD) flow/slew_eco.tcl && \
	env ECO_ODB=$(ECO_RESULTS)/$(3).odb ECO_OUT_ODB=$(ECO_RESULTS)/$(3).odb ECO_REPORTS=$(ECO_REPORTS) \
	$(OPENROAD) flow/stale_guides.tcl
closure: finish
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@flow/stage.sh closure $(ECO_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_final.inputs.sha256 \
		flow/closure_eco.tcl flow/eco_route.tcl flow/extract.tcl flow/fastroute.tcl flow/slew_eco.tcl \
		flow/stale_guides.tcl flow/port_clocks.tcl flow/port_registers.tcl flow/macro_diodes.tcl flow/macro_diodes_gather.tcl \
		flow/repair_estimate.tcl -- \
		sh -c '$(call closure_extract,$(FLOW_RESULTS)/5_route.odb,6_1_start) && \
		$(call closure_port,$(FLOW_RESULTS)/5_route,6_1_start,6_1_port) && \
		$(call closure_extract,$(ECO_RESULTS)/6_1_port.odb,6_1_port) && \
		$(call closure_pass,$(ECO_RESULTS)/6_1_port,6_1_port,6_1_eco1) && \
		$(call closure_extract,$(ECO_RESULTS)/6_1_eco1.odb,6_1_eco1) && \
		$(call closure_slew,$(ECO_RESULTS)/6_1_eco1,6_1_eco1,6_1_slew) && \
		$(call closure_extract,$(ECO_RESULTS)/6_1_slew.odb,6_1_slew) && \
		$(call closure_pass,$(ECO_RESULTS)/6_1_slew,6_1_slew,6_1_fill) && \
		$(call closure_extract,$(ECO_RESULTS)/6_1_fill.odb,6_1_fill) && \
		$(call closure_slew,$(ECO_RESULTS)/6_1_fill,6_1_fill,6_1_fill) && \
		$(call closure_extract,$(ECO_RESULTS)/6_1_fill.odb,6_1_fill) && \
		env ECO_REPORT_ONLY="after routing" ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
		ECO_SPEF=$(ECO_REPORTS)/6_1_fill $(OPENROAD) flow/closure_eco.tcl'
	@cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	@cp $(FLOW_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/scan_chains.tsv

closure-finish: closure
	@flow/stage.sh closure-finish $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_fill.inputs.sha256 -- \
		$(ORFS) FLOW_VARIANT=closure do-6_final.sdc do-6_report do-gds

# Cell count by unit, without the ABC buffers
synth-report:
	python3 flow/cell_count.py $(FLOW_WORK)/reports/ihp-sg13g2/sgm_engine/base/synth_stat.txt \
		| tee $(FLOW_WORK)/cell_count.txt

# Setup at the slow corner after placement, with the worst paths
placed-timing:
	TIMING_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=$(FLOW_RESULTS)/3_place.sdc \
		$(OPENROAD) flow/placed_timing.tcl | tee $(FLOW_WORK)/placed_timing.txt

# Picture of the placed layout
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
layout-image:
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=$(FLOW_WORK)/3_place.def $(OPENROAD) flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_WORK)/3_place.def -rd png=$(FLOW_WORK)/3_place.png -rd lefs="$(FLOW_LEFS)"

# Picture of the routed layout
layout-image-final:
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_DEF=$(FLOW_WORK)/6_final_picture.def PICTURE_NO_FILL=1 $(OPENROAD) flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_WORK)/6_final_picture.def -rd png=$(FLOW_WORK)/6_final.png -rd lefs="$(FLOW_LEFS)"

# Floorplan and scan targets on the placed database, or on the global
# placement with FLOORPLAN_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Run the check on a damaged copy of the constraints, which must fail on the
# named port: $(1) case, $(2) mode file, $(3) command added to it, $(4) port
define floorplan_sdc_fault
	FAULT_SDC_DIR=$(FLOW_WORK)/fault/$(1) FAULT_SDC_MODE=$(2) FAULT_SDC_COMMAND='$(3)' \
		$(OPENROAD) scripts/check_floorplan_fault.tcl
	if CHECK_ODB=$(FLOORPLAN_ODB) CHECK_SDC_DIR=$(FLOW_WORK)/fault/$(1) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(FLOW_WORK)/fault/$(1).log 2>&1; then \
		tail -n 3 $(FLOW_WORK)/fault/$(1).log; \
		echo "check-floorplan-fault: the constraints without a delay on $(4) passed"; exit 1; \
	elif ! grep -F 'check_floorplan: FAIL delays' $(FLOW_WORK)/fault/$(1).log | grep -q -F ' $(4) has no '; then \
		grep -F 'check_floorplan: FAIL' $(FLOW_WORK)/fault/$(1).log; \
		echo "check-floorplan-fault: the constraints without a delay on $(4) failed, but not on that port"; exit 1; \
	else \
		grep -F 'check_floorplan: FAIL delays' $(FLOW_WORK)/fault/$(1).log; \
		echo "check-floorplan-fault: the constraints without a delay on $(4) failed as expected"; \
	fi
endef

# The same check must fail on a copy with one macro moved into the keep-out,
# and on copies of the constraints that lose one output delay or one input delay
check-floorplan-fault:
	mkdir -p $(FLOW_WORK)/fault
	CHECK_ODB=$(FLOORPLAN_ODB) FAULT_ODB=$(FLOW_WORK)/fault/3_place.odb \
		$(OPENROAD) scripts/check_floorplan_fault.tcl
	if CHECK_ODB=$(FLOW_WORK)/fault/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "check-floorplan-fault: the damaged database passed"; exit 1; \
	else \
		echo "check-floorplan-fault: the damaged database failed as expected"; \
	fi
	$(call floorplan_sdc_fault,output_delay,sgm_engine_shift.sdc,unset_output_delay -clock clk_core [get_ports {scan_out[3]}],scan_out[3])
	$(call floorplan_sdc_fault,input_delay,sgm_engine_func.sdc,unset_input_delay -clock clk_core [get_ports cam_l_tvalid],cam_l_tvalid)

# Constraints and taps of the placed database
early: place
	signoff run signoff/sgm_engine.toml --early $(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
