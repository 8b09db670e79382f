# After the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)

# Rise arrival of a clock at a pin at one corner, in ns, latest over paths
proc clock_arrival {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$found eq "" || $time > $found} {
                set found $time
            }
        }
    }
    $paths finish
    return $found
}

# Mean, least and greatest register arrival of a clock at a corner
proc register_spread {clock corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
            continue
        }
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "Clock: no register arrival found for $clock at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Walk from a clock buffer up to the port, and tell whether only buffers lie between
proc ungated {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return 0
        }
    }
    return 0
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [register_spread clk_core slow] core_mean core_min core_max core_count
puts [format "Clock: clk_core registers %d, arrival at slow mean %.3f ns, from %.3f to %.3f ns" $core_count $core_mean $core_min $core_max]

# Candidate tap points: outputs of ungated clk_core tree buffers
set taps {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $inst]} {
        continue
    }
    set arrival [clock_arrival [sta::find_pin "[$inst getName]/X"] clk_core slow]
    if {$arrival eq ""} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend taps [list $inst $net $arrival $x $y]
}
puts "Clock: [llength $taps] ungated clk_core tree nets to tap"

# Worst setup slack into and out of an SRAM at the slow corner, in ns
proc sram_slack {name direction} {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction==$direction"]
    set key [expr {$direction eq "input" ? "-to" : "-from"}]
    set path [lindex [find_timing_paths -path_delay max $key $pins -corner slow] 0]
    if {$path eq ""} {
        error "Clock: no $direction path at $name"
    }
    return [get_property $path slack]
}

# Hang each SRAM on the tap nearest in time and place to its goal, through a
# buffer of its own below the clock pin. The wire and buffer are reckoned at
# 0.2 ns and 0.15 ns per mm. The first round aims at half the largest lead.
# From its timing each SRAM then gets the lead that splits its setup slack
# evenly between its input paths and its read paths, between zero and the
# largest lead, and the later rounds correct the tap's error.
set goal [dict create]
set intended [dict create]
foreach name $::sram_clock_pins {
    dict set goal $name [expr {$lead / 2.0}]
    dict set intended $name [expr {$lead / 2.0}]
}
foreach round {1 2 3} {
    foreach name $::sram_clock_pins {
        set macro [$block findInst $name]
        set pin [$macro findITerm A_CLK]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set target [expr {$core_mean - [dict get $intended $name]}]
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap inst net arrival x y
            if {[llength [$net getITerms]] >= 8} {
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            set cost [expr {abs($arrival + 0.2 + 0.15 * $distance - $target) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        if {$best eq ""} {
            error "Clock: no tap for $name"
        }
        lassign $best tap_inst tap_net

        # Buffer below the pin edge, or above it for a mirrored macro
        set buffer_name "sram_clock_buffer_[lsearch $::sram_clock_pins $name]"
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
            set offset [expr {[$macro getOrient] eq "R0" ? -8.0 : 8.0}]
            $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round(($pin_y + $offset) * $dbu)}]
            $buffer setPlacementStatus PLACED
            set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
            $sram_net setSigType CLOCK
            [$buffer findITerm X] connect $sram_net
            $pin connect $sram_net
        } else {
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $tap_net
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Measure each SRAM's lead and slacks, and set the next round's aim
    lassign [register_spread clk_core slow] core_mean
    set leads {}
    foreach name $::sram_clock_pins {
        set achieved [expr {$core_mean - [clock_arrival [sta::find_pin "$name/A_CLK"] clk_core slow]}]
        set input_slack [sram_slack $name input]
        set read_slack [sram_slack $name output]
        if {$round == 1} {
            set balanced [expr {$achieved + ($input_slack - $read_slack) / 2.0}]
            dict set goal $name [expr {min($lead, max(0.0, $balanced))}]
        }
        dict set intended $name [expr {[dict get $intended $name] + [dict get $goal $name] - $achieved}]
        lappend leads $achieved
        puts [format "Clock: round %d, %s lead %.3f ns (goal %.3f), input slack %.3f, read slack %.3f, tap %s" \
            $round $name $achieved [dict get $goal $name] $input_slack $read_slack \
            [[[[$block findInst "sram_clock_buffer_[lsearch $::sram_clock_pins $name]"] findITerm A] getNet] getName]]
    }
    puts [format "Clock: round %d, register mean %.3f ns, SRAM lead at slow from %.3f to %.3f ns" $round $core_mean \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# Delay the clk_ctrl root until its registers meet clk_core's mean, because
# the two clocks leave the chip's divider edge-aligned and their registers
# exchange data every cycle
set port_box [[$block findBTerm clk_ctrl] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$port_box yMin] / double($dbu) - 12.0}]
lassign [register_spread clk_core slow] core_mean
set added 0
set step 0.0
while 1 {
    lassign [register_spread clk_ctrl slow] ctrl_mean ctrl_min ctrl_max ctrl_count
    set gap [expr {$core_mean - $ctrl_mean}]
    puts [format "Clock: clk_ctrl registers %d, arrival at slow mean %.3f ns, %.3f ns ahead of clk_core" $ctrl_count $ctrl_mean $gap]
    if {$added > 0 && $step == 0.0} {
        set step [expr {$last_gap - $gap}]
    }
    if {$gap < 0.06 || $added >= 40 || ($step > 0.0 && $gap < $step / 2.0)} {
        break
    }

    # One buffer first to learn its delay, then the rest of the gap at once
    set count [expr {$step > 0.0 ? max(1, int(floor($gap / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -net clk_ctrl -buffer_cell sg13g2_buf_2 -location [list $root_x $root_y] \
            -buffer_name clk_ctrl_delay_$added -net_name clk_ctrl_delay_net_$added
        incr added
    }
    set last_gap $gap
    global_connect
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
puts "Clock: $added delay buffers at the clk_ctrl root"

# Read the constraints again, so that port delays count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(SGM_SDC)
estimate_parasitics -placement

# Tree figures at both corners
set summary [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
        lassign [register_spread $clock $corner] mean least greatest count
        set line [format "%-8s %-5s registers %5d  insertion mean %.3f ns  min %.3f  max %.3f  spread %.3f ns" \
            $clock $corner $count $mean $least $greatest [expr {$greatest - $least}]]
        puts "Clock: $line"
        puts $summary $line
        if {$clock eq "clk_core"} {
            set leads {}
            foreach name $::sram_clock_pins {
                lappend leads [expr {$mean - [clock_arrival [sta::find_pin "$name/A_CLK"] clk_core $corner]}]
            }
            set line [format "%-8s %-5s SRAM clock lead over the register mean from %.3f to %.3f ns" \
                $clock $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
            puts "Clock: $line"
            puts $summary $line
        }
    }
}
set line [format "before repair: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "Clock: $line"
puts $summary $line

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
set line [format "after repair: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d hold and %d setup violations" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
puts "Clock: $line"
puts $summary $line
close $summary
global_connect
