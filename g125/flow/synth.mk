# Synthesis settings, 125 MHz speed grade

# Map with ABC's delay script at the grade's period. In placement trials the
# area script of the 117.5 MHz revisions left the 32-bit forward-difference
# adds of u_coord as carry chains of 80 stages and 0.09 ns of slack, and the
# delay script gave 1.08 ns for 6% more logic area.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8000
