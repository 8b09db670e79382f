# Port register clock step of the closure ECO

# The tree builder balances the port registers only as ordinary sinks, so a
# port register can sit on a leaf that arrives far before or after its
# clock's mean, and the port budgets count from that mean. The port
# registers are found and measured as flow/port_registers.tcl says: those
# of the functional mode, at the slow corner. Each group of port registers
# on one leaf net that lies more than ECO_PORT_CLOCKS ns from the mean gets
# a copy of its leaf buffer of its own, hung from the net of the same clock
# gate's tree that brings it nearest the mean, with a free slot under the
# fanout limit of 8. The limit of 0.2 ns leaves room below the 300 ps of the
# specification's plan for the changes that the passes after this one and
# the B stepping's ECO, which may not touch the tree, make to the arrivals
# and their mean. The step runs in a pass of its own (ECO_PORT_ONLY), which
# legalizes and routes the changed nets, so that the first repair pass reads
# their extracted delays.
source [file join [file dirname [info script]] port_registers.tcl]
set port_limit $::env(ECO_PORT_CLOCKS)
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]

set port_registers [port_register_names]
set port_offsets [port_report "before the port step:" $port_registers]
set port_arrivals [port_arrivals]

# Group the registers that lie too far from the mean by leaf net
set port_groups [dict create]
dict for {name entry} $port_offsets {
    lassign $entry clock offset
    if {abs($offset) > $port_limit} {
        set inst [$port_block findInst $name]
        puts [format "ECO: port register %s %+.3f ns from the mean of %s" $name $offset $clock]
        dict lappend port_groups [[[$inst findITerm CLK] getNet] getName] [list $inst $clock]
    }
}

# The cell that a clock net hangs from, through buffers: a clock gate, or
# the clock port. A parent net under another clock gate would gate the
# moved registers with another enable, so a group moves only within its
# own gate's tree.
proc port_tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            return "cell [$inst getName]"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return "cell [$inst getName]"
        }
        set net $input
    }
    error "port registers: no root within 32 buffers above [$net getName]"
}

# Every net of the tree below a root, through buffers
proc port_tree_nets {root} {
    lassign $root kind name
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set start [[$block findBTerm $name] getNet]
    } else {
        set start ""
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set start [$iterm getNet]
            }
        }
    }
    set nets {}
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

# A buffer's input pin
proc port_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "port registers: [$inst getName] has no connected input"
}

# A pin's clock arrival at the slow corner in ns, midway between early and late
proc port_pin_arrival {iterm clock} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $::port_corner]} {
        error "port registers: no $::port_corner arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $clock $::port_corner]]
}

# Feed each group from a new leaf buffer on the best parent net
set port_buffers 0
dict for {leaf members} $port_groups {
    set clock [lindex $members 0 1]
    set mean [dict get $port_arrivals $clock mean]
    set x 0.0
    set y 0.0
    foreach member $members {
        set location [[lindex $member 0] getLocation]
        set x [expr {$x + [lindex $location 0] / double($port_dbu)}]
        set y [expr {$y + [lindex $location 1] / double($port_dbu)}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # The old leaf buffer's delay to the group, from its input pin
    set leaf_net [$port_block findNet $leaf]
    set old_driver [[$leaf_net getFirstOutput] getInst]
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [dict get $port_arrivals $clock arrivals [[lindex $member 0] getName]]}]
    }
    set leaf_delay [expr {$sum / [llength $members] - [port_pin_arrival [port_input $old_driver] $clock]}]

    # Pick the nearest net of the same gate's tree within 600 um of the
    # group, with a free fanout slot, from which the group would arrive
    # within 0.08 ns of the mean; failing that, the net within 600 um that
    # brings it nearest the mean, if that gains 0.05 ns. A copy of the leaf
    # buffer stands at the group's centre, so that the registers' clock
    # wires stay short (sign-off holds their slew to 150 ps at the typical
    # corner). Where the parent's driver is more than 150 um away, a
    # sg13g2_buf_16 beside that driver feeds the copy, so that the parent's
    # other branches see only its input. Wire delays are estimated from the
    # clock wires' resistance and capacitance (2.5 ohm and 0.145 fF a
    # micron) and the driver's resistance (about 0.4 kohm for the parent's,
    # 0.2 kohm for the feed), and the feed's own delay is taken as 0.1 ns.
    set root [port_tree_root $leaf_net]
    set offset [expr {$sum / [llength $members] - $mean}]
    set near ""
    set near_distance 1e9
    set closest ""
    set closest_miss 1e9
    foreach net [port_tree_nets $root] {
        if {$net eq $leaf_net || [llength [$net getITerms]] - 1 >= 8} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match port_clock_* [[$driver getInst] getName]]} {
            continue
        }
        set site [[$driver getInst] getLocation]
        set distance [expr {abs([lindex $site 0] / double($port_dbu) - $x) + abs([lindex $site 1] / double($port_dbu) - $y)}]
        if {$distance > 600.0} {
            continue
        }
        if {$distance > 150.0} {
            set wire [expr {0.1 + 1.8e-7 * $distance * $distance + 2.9e-5 * $distance}]
        } else {
            set wire [expr {1.8e-7 * $distance * $distance + 5.8e-5 * $distance}]
        }
        set miss [expr {[port_pin_arrival $driver $clock] + $leaf_delay + $wire - $mean}]
        if {abs($miss) <= 0.08 && $distance < $near_distance} {
            set near [list $net $distance $miss $site]
            set near_distance $distance
        }
        if {abs($miss) < $closest_miss} {
            set closest [list $net $distance $miss $site]
            set closest_miss [expr {abs($miss)}]
        }
    }
    if {$near ne ""} {
        lassign $near best_parent best_distance best_miss best_site
    } elseif {$closest ne "" && $closest_miss <= abs($offset) - 0.05} {
        lassign $closest best_parent best_distance best_miss best_site
    } else {
        puts [format "ECO: port registers of %s left at %+.3f ns: no net under %s within 600 um brings them 0.05 ns nearer the mean" \
            $leaf $offset $root]
        continue
    }

    # Feed from afar through a buffer beside the parent's driver
    set feed $best_parent
    if {$best_distance > 150.0} {
        set driver [odb::dbInst_create $port_block [[ord::get_db] findMaster sg13g2_buf_16] port_clock_driver_$port_buffers]
        $driver setLocation {*}$best_site
        $driver setPlacementStatus PLACED
        set feed [odb::dbNet_create $port_block port_clock_feed_$port_buffers]
        $feed setSigType CLOCK
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $best_parent
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $feed
            }
        }
    }

    # Place a copy of the group's leaf buffer at the group's centre
    set buffer [odb::dbInst_create $port_block [$old_driver getMaster] port_clock_buffer_$port_buffers]
    $buffer setLocation [expr {round($x * $port_dbu)}] [expr {round($y * $port_dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $port_block port_clock_net_$port_buffers]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach member $members {
        set clock_iterm [[lindex $member 0] findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $net
    }

    # A leaf buffer left with no load goes, with its net, because the
    # router stops on a net with only a driver (DRT-0222)
    set loads 0
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        puts "ECO: [$old_driver getName] drives nothing now and is removed with $leaf"
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $leaf_net
    }
    puts [format "ECO: %d port registers of %s moved to port_clock_buffer_%d fed from %s%s (under %s, %.0f um away, expected %+.3f ns from the mean)" \
        [llength $members] $leaf $port_buffers [$best_parent getName] [expr {$feed eq $best_parent ? "" : " through port_clock_driver_$port_buffers"}] \
        $root $best_distance $best_miss]
    incr port_buffers
}
puts "ECO: $port_buffers groups of port registers moved"

# Estimate and read the parasitics again for the report below; the moved
# pins' lines of the old leaf net are ignored with STA-1651. The pass
# legalizes the new buffers and routes the changed nets after it.
if {$port_buffers > 0} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF)_slow.spef
    read_spef -corner fast $::env(ECO_SPEF)_fast.spef
    set port_after [port_report "after the port step, estimated:" $port_registers]
    dict for {leaf members} $port_groups {
        foreach member $members {
            set name [[lindex $member 0] getName]
            puts [format "ECO: port register %s now %+.3f ns from the mean, estimated" $name [lindex [dict get $port_after $name] 1]]
        }
    }
}
