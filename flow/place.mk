# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Keep room for the ECO, then stitch the scan chains once cells have places
# and stop on a constraint, macro or supply fault
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_room.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Release the strips, then repair setup and check the supplies on the legal placement
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl

# Repair slew and load with a fifth in hand at placement and global routing,
# because sign-off's slow corner takes 12% more wire capacitance than the
# flow's nominal rules, and routed nets run longer than their estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
