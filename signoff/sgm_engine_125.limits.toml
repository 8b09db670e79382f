# Pterosaur-SGM engine limits, 125 MHz speed grade

# Built from source at 125 MHz under the B stepping's rules: hold
# uncertainty 60 ps and 0.75 ns transition on data nets

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 cells, as for the 117.5 MHz revisions
cells = 60000

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# data nets; clock nets are held to 0.75 ns by the SDC
[timing]
max_slew_ns = 0.75

# functional clocks, 125 MHz and its synchronous half
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.06, 0.255]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.06, 0.255]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.255]

[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.255]

# camera streams, receivers adjacent
[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# disparity stream, DMA across the die
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# AXI4-Lite on clk_ctrl, the same external delay as the base grade
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]

# all other ports, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# one disparity every 5 cycles
[[goal]]
figure = "bench_cycles_per_disparity"
max = 5.0

# the base grade's outline, die 3122.88 x 2086.56 um
[[goal]]
figure = "die_area_um2"
max = 6516100
