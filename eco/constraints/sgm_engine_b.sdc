# B stepping hold and transition rules

# Hold uncertainty within each clock
set_clock_uncertainty -hold 0.060 [all_clocks]

# The 100 ps skew between the clock ports stays on top of it
set_clock_uncertainty -hold 0.160 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.160 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# Data nets; clock paths keep their 0.75 ns
set_max_transition 0.75 [current_design]
