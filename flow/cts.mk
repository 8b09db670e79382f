# Clock tree settings

# Leaf clusters of eight at most, as the kit's fanout limit of 8 binds clock
# nets too. The root sits in the north-east corner, so the trunk is long:
# buffers every 200 um gave 3.8 ns of insertion at the slow corner against
# 4.3 ns at 100 um, for the same spread.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-distance_between_buffers 200 -balance_levels -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
	-repair_clock_nets -apply_ndr none

# The SRAMs join the tree after it is built, ahead of the registers, and the
# constraints are read again once the tree exists, before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SGM_SDC = $(PROJECT_DIR)/constraints/sgm_engine_impl.sdc

# Largest SRAM clock lead over the mean register arrival at the slow corner
export SRAM_CLOCK_LEAD = 0.90

# Hold repair margin at both corners; the floorplan's repair takes the
# lesser of this and zero, so it is unchanged
export HOLD_SLACK_MARGIN = 0.05
