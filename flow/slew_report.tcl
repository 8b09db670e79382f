# Slew distribution at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $srams/${macro}_slow_1p08V_125C.lib
}
read_db $::env(SLEW_ODB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Count the pins over each limit, SRAM pins at their own lower limit
foreach limit {0.75 1.0} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach pin [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    set clock_pins 0
    set sram_pins 0
    foreach pin $pins {
        if {[string match *u_macro/* $pin]} {
            incr sram_pins
        } elseif {[string match clk* $pin] || [string match *clock* $pin]} {
            incr clock_pins
        }
    }
    puts [format "Slew: %d pins over %.2f ns at the slow corner (%d SRAM pins at their own limit, %d clock-tree pins)" \
        [llength $pins] $limit $sram_pins $clock_pins]
    foreach pin [lrange $pins 0 9] {
        puts "Slew:   $pin"
    }
}
