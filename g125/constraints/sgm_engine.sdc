# sgm_engine clocks and interfaces, 125 MHz speed grade (B stepping rules)

# Mode from the including file: func, shift, or implementation, which has the
# functional periods with test_mode and scan_en free
if {![info exists sgm_mode]} {
    set sgm_mode func
}

# Periods by mode
if {$sgm_mode eq "shift"} {
    set core_period 40.0
    set ctrl_period 40.0
} else {
    set core_period 8.0
    set ctrl_period 16.0
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

# Uncertainty within each clock
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.060 [all_clocks]

# The two clock ports may be skewed by up to 100 ps at the block boundary, so
# that budget is added to the uncertainty between the clocks in both directions.
set_clock_uncertainty -setup 0.355 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup 0.355 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.160 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.160 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
set_max_fanout 8 [current_design]

# Test mode and scan enable by mode
if {$sgm_mode eq "func"} {
    # Functional mode holds the scan and test controls low.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sgm_mode eq "shift"} {
    # Shift mode holds test_mode high, so clock gates pass the clock. scan_en
    # stays free and keeps its port budget, so its switch before and after
    # each capture edge is timed at every scan-enable pin.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

# Latest mean register arrival over the loaded corners, zero before the tree
proc latest_mean_arrival {clock} {
    set latest 0.0
    foreach scene [sta::scenes] {
        set latest [expr {max($latest, [mean_clock_arrival $clock $scene])}]
    }
    return $latest
}
set core_latency [latest_mean_arrival clk_core]
set ctrl_latency [latest_mean_arrival clk_ctrl]

# Port budgets by mode
if {$sgm_mode eq "shift"} {
    set cam_delay [expr {0.5 * $core_period}]
    set disp_delay [expr {0.5 * $core_period}]
    set axil_delay [expr {0.5 * $ctrl_period}]
} else {
    set cam_delay 3.0
    set disp_delay 4.3
    set axil_delay 7.7
}
set core_half [expr {0.5 * $core_period}]
set ctrl_half [expr {0.5 * $ctrl_period}]

# Camera streams
set cam_inputs [get_ports {cam_l_tdata[*] cam_l_tvalid cam_l_tuser cam_l_tlast cam_r_tdata[*] cam_r_tvalid cam_r_tuser cam_r_tlast}]
set cam_outputs [get_ports {cam_l_tready cam_r_tready}]
set_input_delay {*}$core_clock -max $cam_delay $cam_inputs
set_input_delay {*}$core_clock -min 0.0 $cam_inputs
set_output_delay {*}$core_clock -max $cam_delay $cam_outputs
set_output_delay {*}$core_clock -min 0.0 $cam_outputs

# Disparity stream
set disp_inputs [get_ports disp_tready]
set disp_outputs [get_ports {disp_tdata[*] disp_tvalid disp_tuser disp_tlast}]
set_input_delay {*}$core_clock -max $disp_delay $disp_inputs
set_input_delay {*}$core_clock -min 0.0 $disp_inputs
set_output_delay {*}$core_clock -max $disp_delay $disp_outputs
set_output_delay {*}$core_clock -min 0.0 $disp_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$ctrl_clock -max $axil_delay $axil_inputs
set_input_delay {*}$ctrl_clock -min 0.0 $axil_inputs
set_output_delay {*}$ctrl_clock -max $axil_delay $axil_outputs
set_output_delay {*}$ctrl_clock -min 0.0 $axil_outputs

# Interrupt
set_output_delay {*}$ctrl_clock -max $ctrl_half [get_ports irq]
set_output_delay {*}$ctrl_clock -min 0.0 [get_ports irq]

# Test controls
# test_mode only opens the clock gates and bypasses the reset synchronizers,
# and it is static in both timed modes. The flow times it from the clock
# edge, so that its net is still buffered but the clock gates' early enable
# check does not drive repair.
set test_mode_delay [expr {$sgm_mode eq "implementation" ? 0.0 : $core_half}]
set_input_delay {*}$core_clock -max $test_mode_delay [get_ports test_mode]
set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]

# scan_en is static in func and switches only at the 40 ns shift clock, so
# the flow times it from the clock edge as well. Half of the 8.0 ns period
# would make repair chase about 8,200 SCE pins that no mode needs that fast.
set scan_en_delay [expr {$sgm_mode eq "implementation" ? 0.0 : $core_half}]
set_input_delay {*}$core_clock -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Scan chains
# Chain 7 starts with the clk_ctrl flops and crosses to clk_core through a
# lockup latch, so its input is timed on clk_ctrl. Every chain ends on clk_core.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max $core_half $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$ctrl_clock -max $ctrl_half [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $core_half [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_clock -max $core_half [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$ctrl_clock -max $ctrl_half [get_ports rst_ctrl_n]
set_input_delay {*}$ctrl_clock -min 0.0 [get_ports rst_ctrl_n]

# rst_core_n asserts asynchronously and is released through the two-stage
# synchronizer u_rst_core, so its removal check is cut and its recovery path
# is bounded to one core period on chip. The bound adds the external half
# period and the mean clock arrival, because the input delay counts from that
# arrival while -ignore_clock_latency drops it from the required time.
set_max_delay [expr {$core_period + $core_half + $core_latency}] -ignore_clock_latency -from [get_ports rst_core_n]
# The removal check of the raw core reset is covered by the synchronizer.
set_false_path -hold -from [get_ports rst_core_n]

# rst_ctrl_n asserts asynchronously and is released through the two-stage
# synchronizer u_rst_ctrl, so its recovery path is bounded to one control
# period on chip, after the external half period and the mean clock arrival.
set_max_delay [expr {$ctrl_period + $ctrl_half + $ctrl_latency}] -ignore_clock_latency -from [get_ports rst_ctrl_n]
# The removal check of the raw control reset is covered by the synchronizer.
set_false_path -hold -from [get_ports rst_ctrl_n]
