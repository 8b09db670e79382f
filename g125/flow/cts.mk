# Clock tree settings, 125 MHz speed grade

# Trunk buffers every 300 um and leaf clusters of 8 flops up to 100 um
# across. Clock gates share a leaf of the gates' tree two at most, within
# 200 um. With the stock clusters of up to four gates across 1.6 mm, one
# leaf buffer of run 18 drove 0.76 pF of routed wire at 0.60 ns slew, and
# the routed gated branches moved up to 0.55 ns against each other (hold
# -0.30 ns). A cluster size of one leaves the gates with no tree at all;
# four within 400 um left 288 setup misses after the tree stage's repair,
# and two within 200 um none.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
	-macro_clustering_size 2 -macro_clustering_max_diameter 200 \
	-distance_between_buffers 300 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
	-repair_clock_nets -apply_ndr none

# Repair setup with 0.1 ns in hand at the tree stage and after global
# routing, for the routed wires that the estimates miss
export SETUP_SLACK_MARGIN = 0.1

# The stock tree stage, then the SRAM loop check
export POST_CTS_TCL = $(G125_DIR)/cts_post.tcl

# Clock wires estimated on Metal4
export PRE_CTS_TCL = $(G125_DIR)/cts_pre.tcl
