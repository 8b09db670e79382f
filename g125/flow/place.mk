# Placement settings, 125 MHz speed grade

# The stock room for repair, and the gather address seeds
export PRE_GLOBAL_PLACE_TCL = $(G125_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(G125_DIR)/place_post.tcl

# Repeaters on long wires ahead of the stock SRAM read buffers and repair
export POST_DETAIL_PLACE_TCL = $(G125_DIR)/place_detail_post.tcl
