# Clock tree settings, 125 MHz speed grade

# Buffers every 300 um on the trunk and leaf clusters up to 100 um across
# took the mean register insertion at slow from 3.89 to 3.63 ns in trials on
# the grade's first placement, for the same spread.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
	-distance_between_buffers 300 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
	-repair_clock_nets -apply_ndr none

# Repair setup with 0.1 ns in hand at the tree stage and after global
# routing, for the routed wires that the estimates miss
export SETUP_SLACK_MARGIN = 0.1

# The stock tree stage, then the SRAM loop check
export POST_CTS_TCL = $(G125_DIR)/cts_post.tcl
