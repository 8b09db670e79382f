# Placed timing at the slow corner

# Read the slow views alone, as sign-off judges setup one corner at a time
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
puts "Placed timing: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts "Placed timing: hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns (ideal clocks)"
puts "Placed timing: [sta::endpoint_violation_count max] setup violations"

# Unit of a pin: the first level of its hierarchical name
proc unit {name} {
    set parts [split $name /]
    return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

# Worst paths with their depth and the units they cross
set count [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 30}]
puts [format "%8s %6s  %-12s %-60s %-60s %s" slack depth "end unit" startpoint endpoint units]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set depth 0
    set units {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
            incr depth
        }
        set point_unit [unit $name]
        if {[lindex $units end] ne $point_unit} {
            lappend units $point_unit
        }
    }
    puts [format "%8.3f %6d  %-12s %-60s %-60s %s" [get_property $path_end slack] [expr {max(0, $depth - 1)}] [unit $end] $start $end [join $units " > "]]
}

# Violating endpoints by unit
set by_unit [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    dict incr by_unit [unit [get_full_name [get_property $path_end endpoint]]]
}
puts "Placed timing: violating endpoints by unit"
dict for {name number} $by_unit {
    puts [format "  %-16s %6d" $name $number]
}
