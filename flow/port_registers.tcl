# Port registers and their clock arrivals, for the closure ECO

# The port budgets count from each clock's mean arrival at its registers
# (Constraints, port budgets). The helper that the constraints source
# measures that mean as the budgets use it: each register's arrival at one
# corner is midway between its early and late arrival at that corner, and
# SRAMs are left out. Offsets here are taken at the slow corner alone, where
# they are largest, even though the session has both corners loaded.
if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}
set ::port_corner slow
set ::port_clocks {clk_core clk_ctrl}

# Names of the port registers of the functional mode: the registers whose
# setup checks a path from a data input ends at, and the registers that
# start a path to an output with an output delay, each path as timed, with
# scan_en and test_mode held low as the functional constraints hold them.
# Paths under set_max_delay (the resets) and clock ports count for none.
proc port_register_names {} {
    set held {}
    foreach name {scan_en test_mode} {
        set port [get_ports $name]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
            set_case_analysis 0 $port
            lappend held $port
        }
    }
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input"} {
            if {![sta::is_clock_src [sta::get_port_pin $port]]} {
                lappend inputs $port
            }
        } else {
            lappend outputs $port
        }
    }
    set pins {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
        if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
            lappend pins [[$end target_clk_path] pin]
        }
    }
    set timed {}
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 10000000] {
        if {[$end is_output_delay]} {
            lappend timed [$end pin]
        }
    }
    if {[llength $timed]} {
        lappend pins {*}[get_fanin -to $timed -flat -startpoints_only]
    }
    foreach port $held {
        unset_case_analysis $port
    }
    set names {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "port registers: none found"
    }
    return [lsort -unique $names]
}

# {clock {mean M arrivals {instance seconds}}} at the slow corner, in ns
proc port_arrivals {} {
    set found [dict create]
    foreach clock $::port_clocks {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict exists $means $::port_corner]} {
            error "port registers: no $::port_corner arrival for $clock"
        }
        set arrivals [dict create]
        dict for {pin corners} $pins {
            set inst [[sta::sta_to_db_inst [$pin instance]] getName]
            dict set arrivals $inst [sta::time_sta_ui [dict get $corners $::port_corner]]
        }
        dict set found $clock [dict create mean [sta::time_sta_ui [dict get $means $::port_corner]] arrivals $arrivals]
    }
    return $found
}

# {instance {clock offset}} for every port register that a clock reaches
proc port_offsets {registers arrivals} {
    set offsets [dict create]
    foreach inst $registers {
        dict for {clock measured} $arrivals {
            if {[dict exists $measured arrivals $inst]} {
                dict set offsets $inst [list $clock [expr {[dict get $measured arrivals $inst] - [dict get $measured mean]}]]
            }
        }
    }
    return $offsets
}

# One line a clock: port registers, the mean and the farthest register
proc port_report {label registers} {
    set arrivals [port_arrivals]
    set offsets [port_offsets $registers $arrivals]
    foreach clock $::port_clocks {
        set count 0
        set worst 0.0
        set worst_inst ""
        dict for {inst entry} $offsets {
            lassign $entry inst_clock offset
            if {$inst_clock ne $clock} {
                continue
            }
            incr count
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_inst $inst
            }
        }
        puts [format "ECO: %s port registers of %s at %s: %d, mean %.3f ns, farthest %s %+.3f ns" $label $clock \
            $::port_corner $count [dict get $arrivals $clock mean] $worst_inst $worst]
    }
    return $offsets
}
