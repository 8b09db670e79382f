# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8
set ctrl_chain 7

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set pin [$inst findITerm $input]
        if {$pin eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
    }
    return ""
}

# Centre of an instance in um
proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Net on an output pin, created when the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# New cell at a place in um
proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Collect the scan flops by clock
set core_flops {}
set ctrl_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    switch $root {
        clk_core { lappend core_flops $inst }
        clk_ctrl { lappend ctrl_flops $inst }
        default { error "Scan: [$inst getName] is clocked from '$root', not from a clock port" }
    }
}
puts "Scan: [llength $core_flops] clk_core flops, [llength $ctrl_flops] clk_ctrl flops"

# Keep each synchronizer's first stage directly ahead of its second stage, so
# that the first stage's output feeds the next flop and nothing else.
set ::scan_follower [dict create]
foreach inst [concat $core_flops $ctrl_flops] {
    if {![string match *u_rst_*stage1* [$inst getName]]} {
        continue
    }
    set next ""
    foreach load [[output_net $inst Q] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
            set next [$load getInst]
        }
    }
    if {$next eq ""} {
        error "Scan: synchronizer stage [$inst getName] drives no second stage"
    }
    dict set ::scan_follower $inst $next
}
if {[dict size $::scan_follower] != 2} {
    error "Scan: expected the first stages of u_rst_core and u_rst_ctrl, found [dict size $::scan_follower]"
}
set followers [dict values $::scan_follower]

# Order a group of flops as a serpentine of columns that starts and ends at the south edge
proc serpentine {flops} {
    set units {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend units [list $inst $x $y]
    }
    set count [llength $units]
    if {$count == 0} {
        return {}
    }
    set units [lsort -real -index 1 $units]
    set span [expr {[lindex $units end 1] - [lindex $units 0 1]}]
    set columns [expr {max(2, 2 * int(round($span / 80.0)))}]
    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -real -index 2 [lrange $units $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        foreach unit $slice {
            set inst [lindex $unit 0]
            lappend ordered $inst
            if {[dict exists $::scan_follower $inst]} {
                lappend ordered [dict get $::scan_follower $inst]
            }
        }
    }
    return $ordered
}

# Split the clk_core flops into stripes by x, balanced by chain length.
# The clk_ctrl flops lead the last chain, which takes fewer clk_core flops.
set core_units {}
foreach inst $core_flops {
    if {$inst ni $followers} {
        lappend core_units [list $inst [lindex [centre $inst] 0]]
    }
}
set core_units [lsort -real -index 1 $core_units]
set ctrl_units {}
foreach inst $ctrl_flops {
    if {$inst ni $followers} {
        lappend ctrl_units $inst
    }
}
set total [expr {[llength $core_flops] + [llength $ctrl_flops]}]
set core_chains [expr {$chain_count - 1}]
set core_share [expr {double([llength $core_flops] - max(0.0, $total / double($chain_count) - [llength $ctrl_flops])) / $core_chains}]

set chains {}
set taken 0
set cursor 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$chain < $core_chains ? int(round(($chain + 1) * $core_share)) : [llength $core_flops]}]
    set group {}
    while {$cursor < [llength $core_units] && $taken < $target} {
        set inst [lindex $core_units $cursor 0]
        lappend group $inst
        incr taken [expr {[dict exists $::scan_follower $inst] ? 2 : 1}]
        incr cursor
    }
    if {[llength $group] == 0 && $chain != $ctrl_chain} {
        error "Scan: chain $chain has no clk_core flops"
    }
    lappend chains $group
}

# Stitch each chain from its scan_in port to its scan_out port
set lockup ""
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [serpentine [lindex $chains $chain]]
    set head {}
    if {$chain == $ctrl_chain} {
        set head [serpentine $ctrl_units]
    }

    # Take the scan input from its port buffer, or buffer it here
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $port_net
    }
    set previous ""
    foreach load [$port_net getITerms] {
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            set previous [output_net [$load getInst] X]
        }
    }
    if {$previous eq ""} {
        lassign [centre [lindex [concat $head $ordered] 0]] x y
        set buffer [new_cell sg13g2_buf_2 "scan_in_buffer_$chain" $x $y]
        [$buffer findITerm A] connect $port_net
        set previous [output_net $buffer X]
    }

    # Link the flops, with a lockup latch where clk_ctrl hands over to clk_core
    set position 0
    foreach inst [concat $head $ordered] {
        if {$chain == $ctrl_chain && $position == [llength $head] && [llength $head]} {
            set last [lindex $head end]
            lassign [centre $last] x y
            set lockup [new_cell sg13g2_dllrq_1 "scan_lockup_latch" $x $y]
            set tie [new_cell sg13g2_tiehi "scan_lockup_tie" $x $y]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set tie_net [odb::dbNet_create $block "scan_lockup_reset_n"]
            [$tie findITerm L_HI] connect $tie_net
            [$lockup findITerm RESET_B] connect $tie_net
            set previous [output_net $lockup Q]
            puts $report "$chain\tlockup\t[$lockup getName]\tclk_ctrl"
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        set clock [expr {$position < [llength $head] ? "clk_ctrl" : "clk_core"}]
        puts $report "$chain\t$position\t[$inst getName]\t$clock"
        incr position
    }

    # Drive the scan output through a buffer in place of its tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
            set driver [lindex [$old_net getITerms] 0]
            set driver_inst [$driver getInst]
            if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
                odb::dbInst_destroy $driver_inst
            }
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    lassign [centre [lindex [concat $head $ordered] end]] x y
    set buffer [new_cell sg13g2_buf_2 "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    puts [format "Scan: chain %d has %d flops%s, from %s to %s" $chain $position \
        [expr {[llength $head] ? " ([llength $head] on clk_ctrl ahead of a lockup latch)" : ""}] \
        [[lindex [concat $head $ordered] 0] getName] [[lindex [concat $head $ordered] end] getName]]
}
close $report

# Join the new cells to the supplies
global_connect
