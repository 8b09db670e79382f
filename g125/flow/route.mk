# Routing settings, 125 MHz speed grade

# Clock nets on Metal4 and Metal5
export FASTROUTE_TCL = $(G125_DIR)/fastroute.tcl
