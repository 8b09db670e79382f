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

# Clock input and output of a tree cell, or nothing for a sink
proc tree_pins {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return [list [$inst findITerm A] [$inst findITerm X]]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
    }
    return {}
}

# Tree cells below a net, each with the clock pins of the registers it feeds
proc tree_below {net sinks} {
    upvar $sinks arrivals
    set cells {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pins [tree_pins [$iterm getInst]]
        if {[llength $pins] && [[lindex $pins 1] getNet] ne "NULL"} {
            set below [tree_below [[lindex $pins 1] getNet] arrivals]
            lappend cells [list $iterm {*}$below]
        } elseif {[dict exists $arrivals [$iterm getInst]]} {
            lappend leaves [dict get $arrivals [$iterm getInst]]
        }
    }
    return [list $cells $leaves]
}

# Latest register arrival under a tree node, or nothing without registers
proc latest {node} {
    lassign $node iterm cells leaves
    set times $leaves
    foreach cell $cells {
        set time [latest $cell]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# Mean arrival of the registers behind each clock gate, and of the ungated ones
proc branch_means {node branch sums} {
    upvar $sums totals
    lassign $node iterm cells leaves
    if {$iterm ne "" && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set branch [[$iterm getInst] getName]
    }
    foreach time $leaves {
        dict lappend totals $branch $time
    }
    foreach cell $cells {
        branch_means $cell $branch totals
    }
}

# Put buffers ahead of a tree cell's clock input
proc delay_input {iterm count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_2 -location $location \
            -buffer_name clock_delay_$::clock_delays -net_name clock_delay_net_$::clock_delays
        incr ::clock_delays
    }
}

# Walk the tree top down, and delay each node by as much as its latest
# register can take, less what the nodes above have taken
proc balance_node {node target taken step} {
    lassign $node iterm cells leaves
    set time [latest $node]
    if {$time eq ""} {
        return
    }
    set count [expr {int(floor(($target - $time - $taken) / $step))}]
    if {$iterm ne "" && $count > 0 && ![llength [[$iterm getNet] getBTerms]]} {
        delay_input $iterm $count
        set taken [expr {$taken + $count * $step}]
    }
    foreach cell $cells {
        balance_node $cell $target $taken $step
    }
}

# Register arrivals of clk_core at the slow corner, by instance
proc core_arrivals {{corner slow}} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set time [clock_arrival $pin clk_core $corner]
        if {$time ne ""} {
            dict set arrivals $inst $time
        }
    }
    return $arrivals
}

# Spread of clk_core's registers and of its branch means at one corner
proc core_figures {corner} {
    set arrivals [core_arrivals $corner]
    set times [lsort -real [dict values $arrivals]]
    set count [llength $times]
    set totals [dict create]
    branch_means [list "" {*}[tree_below [[[ord::get_db_block] findBTerm clk_core] getNet] arrivals]] ungated totals
    set means {}
    dict for {branch values} $totals {
        lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [format "%-5s registers %.3f to %.3f ns, 1%% to 99%% %.3f to %.3f ns, %d branch means %.3f to %.3f ns" \
        $corner [lindex $times 0] [lindex $times end] [lindex $times [expr {int(0.01 * $count)}]] \
        [lindex $times [expr {int(0.99 * $count)}]] [dict size $totals] [tcl::mathfunc::min {*}$means] \
        [tcl::mathfunc::max {*}$means]]
}

# Figures of the tree as the tree builder left it
set ::as_built {}
foreach corner {slow fast} {
    lappend ::as_built "clk_core as built [core_figures $corner]"
}

# Distance in um from a pin's net driver to the pin
proc driver_distance {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_box [$iterm getBBox]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set box [$other getBBox]
            return [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
        }
    }
    return 0.0
}

# Give each register clock pin left on a long tree wire a buffer beside it.
# Run 09 had one on a 430 um wire, which the tree's estimate shows at 0.1 ns.
set pin_buffers 0
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin slew_max] <= 0.15 && [driver_distance $iterm] <= 200.0} {
        continue
    }
    set name "clock_pin_buffer_$pin_buffers"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $upstream
    incr pin_buffers
}
puts "Clock: $pin_buffers register clock pins over 0.15 ns at the slow corner or 200 um from their driver get a buffer"
if {$pin_buffers} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Balance the gated branches and the far corners of clk_core against the
# latest registers, because the tree builder balances each gated branch on
# its own. The target leaves the latest 3% of the registers out, and each
# round measures the delay of one buffer again.
set ::clock_delays 0
set root_net [[$block findBTerm clk_core] getNet]
set step 0.10
foreach round {1 2 3} {
    set arrivals [core_arrivals]
    set times [lsort -real [dict values $arrivals]]
    set target [lindex $times [expr {int(0.97 * [llength $times])}]]
    set before_delays $::clock_delays
    set tree [list "" {*}[tree_below $root_net arrivals]]
    puts [format "Clock: balance round %d, registers from %.3f to %.3f ns, target %.3f ns" $round \
        [lindex $times 0] [lindex $times end] $target]
    balance_node $tree [expr {$target - $step / 2.0}] 0.0 $step
    puts "Clock: balance round $round, [expr {$::clock_delays - $before_delays}] delay buffers"
    if {$::clock_delays == $before_delays} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
set times [lsort -real [dict values [core_arrivals]]]
puts [format "Clock: balanced with %d delay buffers, registers from %.3f to %.3f ns at slow" $::clock_delays \
    [lindex $times 0] [lindex $times end]]
lassign [register_spread clk_core slow] core_mean core_min core_max core_count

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

# Where the nearest tap still leads by more than the goal, put delay buffers
# ahead of the SRAM's own clock buffer, about 0.1 ns each at the slow corner
foreach round {1 2} {
    lassign [register_spread clk_core slow] core_mean
    set delays 0
    foreach name $::sram_clock_pins {
        set achieved [expr {$core_mean - [clock_arrival [sta::find_pin "$name/A_CLK"] clk_core slow]}]
        set count [expr {int(floor(($achieved - [dict get $goal $name]) / 0.1 + 0.3))}]
        set buffer "sram_clock_buffer_[lsearch $::sram_clock_pins $name]"
        set box [[$block findInst $buffer] getBBox]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [list [sta::find_pin "$buffer/A"]] -buffer_cell sg13g2_buf_2 \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name sram_clock_delay_$::clock_delays -net_name sram_clock_delay_net_$::clock_delays
            incr ::clock_delays
            incr delays
        }
    }
    if {!$delays} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    lassign [register_spread clk_core slow] core_mean
    set leads {}
    foreach name $::sram_clock_pins {
        set achieved [expr {$core_mean - [clock_arrival [sta::find_pin "$name/A_CLK"] clk_core slow]}]
        lappend leads $achieved
        puts [format "Clock: lead round %d, %s lead %.3f ns (goal %.3f)" $round $name $achieved [dict get $goal $name]]
    }
    puts [format "Clock: lead round %d, %d delay buffers, SRAM lead at slow from %.3f to %.3f ns" $round $delays \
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
foreach line $::as_built {
    puts "Clock: $line"
    puts $summary $line
}
foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
        lassign [register_spread $clock $corner] mean least greatest count
        set line [format "%-8s %-5s registers %5d  insertion mean %.3f ns  min %.3f  max %.3f  spread %.3f ns" \
            $clock $corner $count $mean $least $greatest [expr {$greatest - $least}]]
        puts "Clock: $line"
        puts $summary $line
        if {$clock eq "clk_core"} {
            set line "$clock [core_figures $corner]"
            puts "Clock: $line"
            puts $summary $line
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
set slews {}
foreach pin [sta::all_registers -clock_pins] {
    lappend slews [get_property $pin slew_max]
}
set line [format "register clock pins: largest slew %.3f ns over both corners" [tcl::mathfunc::max {*}$slews]]
puts "Clock: $line"
puts $summary $line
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
