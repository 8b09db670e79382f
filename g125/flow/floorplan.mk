# Floorplan settings, 125 MHz speed grade

# The 117.5 MHz outline, die 3122.88 x 2086.56 um, fixed rather than derived
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 3122.88 2086.56
export CORE_AREA = 10.08 7.56 3112.80 2079.00
