# Pterosaur-SGM engine limits, B stepping ECO

# Every limit of the base revision, with the B stepping's hold
# uncertainty of 60 ps and its 0.75 ns transition limit on data nets

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 cells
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

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.06, 0.255]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 17.02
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

# AXI4-Lite on clk_ctrl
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

# outline that 54% utilization gives with the 350 x 350 um keep-out,
# die 3122.88 x 2086.56 um, held from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 6516100
