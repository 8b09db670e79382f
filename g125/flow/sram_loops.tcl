# SRAM loop check

# Stop on an SRAM that no clock lead can close: its worst input slack and
# worst read slack at the slow corner must add up to 0.1 ns or more, or
# moving its clock only trades one miss for another. A macro that lags the
# register mean adds the lag to the 0.85 to 1.05 ns of hold that its inputs
# need at the slow corner, and hold repair puts about that much delay on
# the inputs, so the lag must not exceed the input slack.

# Latest rise arrival of clk_core at a clock pin at the slow corner, in ns
proc sram_loop_arrival {pin} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]
            && $corner eq "slow" && $clock eq "clk_core"} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

# Worst setup slack of the paths that the arguments select, in ns
proc sram_loop_slack {args} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $path_ends]} {
        error "SRAM loop: no timed path $args"
    }
    return [get_property [lindex $path_ends 0] slack]
}

# Mean register arrival
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    set time [sram_loop_arrival $pin]
    if {$time ne ""} {
        set total [expr {$total + $time}]
        incr count
    }
}
if {!$count} {
    error "SRAM loop: no register arrival of clk_core at slow"
}
set mean [expr {$total / $count}]

# Lead and slacks of each macro
set failures {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set arrival [sram_loop_arrival [sta::find_pin $name/A_CLK]]
    if {$arrival eq ""} {
        error "SRAM loop: $name/A_CLK has no clk_core arrival at slow"
    }
    set lead [expr {$mean - $arrival}]
    set input_slack [sram_loop_slack -to [get_cells $name]]
    set read_slack [sram_loop_slack -from [get_pins $name/A_CLK]]
    set line [format "%s lead %.3f ns, input slack %.3f ns, read slack %.3f ns" $name $lead $input_slack $read_slack]
    puts "SRAM loop: $line"
    if {-$lead > $input_slack || $input_slack + $read_slack < 0.1} {
        lappend failures $line
    }
}
if {$macros != 16} {
    error "SRAM loop: $macros macros found, 16 expected"
}
if {[llength $failures]} {
    error "SRAM loop: FAIL [llength $failures] macros cannot be closed by their clock lead, first: [lindex $failures 0]"
}
puts "SRAM loop: every macro has 0.1 ns or more over its input and read paths, and any lag is within its input slack"
