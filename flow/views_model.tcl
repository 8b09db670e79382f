# Timing model at one corner

# Read this corner's views alone. With several corners in one session the
# fast model takes the slow clock-to-output, which hides hold misses at the
# chip level.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $srams/${macro}_$sram_corner.lib
}
puts "Views: $corner reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_DIR)/sgm_engine_$corner.spef

# Read the resolved functional constraints
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Report the insertion delay of each clock at its flops and at the SRAMs,
# midway between the early and late arrival so that the derates cancel
foreach clock {clk_core clk_ctrl} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    set line [format "Views: %s %s %d flops, insertion min %.3f mean %.3f max %.3f ns" $corner $clock [llength $flops] \
        [tcl::mathfunc::min {*}$flops] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [tcl::mathfunc::max {*}$flops]]
    if {[llength $macros]} {
        append line [format ", %d SRAMs %.3f to %.3f ns" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
}

# Write the model
puts "Views: $corner timing model"
write_timing_model -library_name sgm_engine_$corner -cell_name sgm_engine $::env(VIEW_DIR)/sgm_engine_$corner.lib
puts "Views: $corner model written"
