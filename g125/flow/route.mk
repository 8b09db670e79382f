# Routing settings, 125 MHz speed grade

# Clock nets on Metal4 and Metal5. The flow sources this script at the
# floorplan stage, which keeps its layers and adjustments in the database,
# so the grade's floorplan stage hashes it.
export FASTROUTE_TCL = $(G125_DIR)/fastroute.tcl

# Clock buffers that antenna diodes take over the fanout limit are split
export POST_GLOBAL_ROUTE_TCL = $(G125_DIR)/grt_post.tcl
