# Port register clock step of the closure ECO

# The tree builder balances the port registers only as ordinary sinks, and
# in run 35 one branch reached six camera data registers 0.727 ns after the
# mean arrival of clk_core, over sign-off's 0.5 ns port skew. Each group of
# port registers on one leaf net that lies more than ECO_PORT_CLOCKS ns from
# its clock's mean gets a leaf buffer of its own, fed from the nearest
# parent net whose leaves arrive near the mean and that has room under the
# fanout limit of 8. The pass's repair then fixes the hold and setup paths
# that the move shifts, and its incremental routing routes the changed nets.
set port_limit $::env(ECO_PORT_CLOCKS)
set port_block [ord::get_db_block]
set port_dbu [$port_block getDbUnitsPerMicron]

proc port_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc port_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

# Registers that an input port reaches through buffers
proc port_loads {net depth} {
    set found {}
    if {$depth > 4} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        } elseif {[port_is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[port_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# Register that drives an output port through buffers
proc port_driver {net depth} {
    set driver [$net getFirstOutput]
    if {$depth > 4 || $driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        return [list $inst]
    }
    if {[port_is_buffer $inst]} {
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                return [port_driver [$in getNet] [expr {$depth + 1}]]
            }
        }
    }
    return {}
}

# Collect the port registers, leaving out clocks, resets and scan
set port_registers {}
foreach bterm [$port_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_registers {*}[port_loads $net 0]
    } else {
        lappend port_registers {*}[port_driver $net 0]
    }
}
set port_registers [lsort -unique $port_registers]

# Mean clock arrival of each clock over its registers and SRAMs. With both
# corners loaded, each arrival is midway between the latest slow and the
# earliest fast one, so an offset here is smaller than at the slow corner.
report_wns
set port_means [dict create]
foreach clock {clk_core clk_ctrl} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [port_arrival $pin]}]
        incr count
    }
    dict set port_means $clock [expr {$sum / $count}]
}

# Group the registers that lie too far from the mean by leaf net
set port_groups [dict create]
foreach inst $port_registers {
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock [get_property [lindex [get_property $clock_pin clocks] 0] name]
    set offset [expr {[port_arrival $clock_pin] - [dict get $port_means $clock]}]
    if {abs($offset) > $port_limit} {
        puts [format "ECO: port register %s %+.3f ns from the mean of %s" [$inst getName] $offset $clock]
        dict lappend port_groups [[[$inst findITerm CLK] getNet] getName] [list $inst $clock]
    }
}

# Feed each group from a new leaf buffer on the best parent net
set port_buffers 0
dict for {leaf members} $port_groups {
    set clock [lindex $members 0 1]
    set mean [dict get $port_means $clock]
    set x 0.0
    set y 0.0
    foreach member $members {
        set location [[lindex $member 0] getLocation]
        set x [expr {$x + [lindex $location 0] / double($port_dbu)}]
        set y [expr {$y + [lindex $location 1] / double($port_dbu)}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]

    # Pick the leaf buffer nearest the group whose sinks arrive within
    # 0.1 ns of the mean and whose input net has a free fanout slot
    set best ""
    set best_distance 1e9
    foreach inst [$port_block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
            continue
        }
        if {[llength [$input getITerms]] - 1 >= 8 || [$output getName] eq $leaf} {
            continue
        }
        set sink ""
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set sink $iterm
                break
            }
        }
        if {$sink eq ""} {
            continue
        }
        set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        if {[get_property [lindex [get_property $sink_pin clocks] 0] name] ne $clock} {
            continue
        }
        if {abs([port_arrival $sink_pin] - $mean) > 0.1} {
            continue
        }
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] / double($port_dbu) - $x) + abs([lindex $location 1] / double($port_dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
            set best_parent $input
        }
    }
    if {$best eq "" || $best_distance > 400.0} {
        error "no parent net within 400 um for the port registers of $leaf"
    }

    # Place a copy of the group's leaf buffer at the group's centre
    set old_driver [[[$port_block findNet $leaf] getFirstOutput] getInst]
    set buffer [odb::dbInst_create $port_block [$old_driver getMaster] port_clock_buffer_$port_buffers]
    $buffer setLocation [expr {round($x * $port_dbu)}] [expr {round($y * $port_dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $port_block port_clock_net_$port_buffers]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $best_parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach member $members {
        set clock_iterm [[lindex $member 0] findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $net
    }
    puts [format "ECO: %d port registers of %s moved to port_clock_buffer_%d on %s (beside %s, %.0f um away)" \
        [llength $members] $leaf $port_buffers [$best_parent getName] [$best getName] $best_distance]
    incr port_buffers
}
puts "ECO: $port_buffers port clock buffers added"

# Estimate and read the parasitics again, because repair stops with EST-0104
# (inconsistent parasitics state) on nets changed outside it. The moved
# pins' lines of the old leaf net are ignored with STA-1651. The pass
# legalizes the new buffers after repair.
if {$port_buffers > 0} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF)_slow.spef
    read_spef -corner fast $::env(ECO_SPEF)_fast.spef
}
dict for {leaf members} $port_groups {
    foreach member $members {
        set pin [get_pins [[lindex $member 0] getName]/CLK]
        puts [format "ECO: port register %s now %+.3f ns from the mean, estimated" [[lindex $member 0] getName] \
            [expr {[port_arrival $pin] - [dict get $port_means [lindex $member 1]]}]]
    }
}
