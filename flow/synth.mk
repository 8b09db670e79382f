# Synthesis settings

# DISPARITIES keeps the top level's own value
export SYNTH_HDL_FRONTEND = slang

# Keep the units apart so that cells can be counted by unit
export SYNTH_HIERARCHICAL = 1

# Map for delay at the core period; the area script gave the faster logic on this kit
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
