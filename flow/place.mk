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

# Repair slew to 70% of the limit and load to 80% at placement and global
# routing. Sign-off's slow corner takes 12% more wire capacitance than the
# flow's nominal rules, routed nets ran up to 1.6 times their estimates in
# run 09, and the later ECO holds data nets to 0.75 ns.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
