# Clock channel feeds and fanout splits

# Tell whether two boxes overlap
proc boxes_overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Find column C's channels closed on the east. The SRAMs block Metal1 to
# Metal4, so a net into such a channel from outside runs up beside the
# column and in from its west end.
proc enclosed_channels {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_path_td/u_td* [$inst getName]]} {
            set box [$inst getBBox]
            lappend macros [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    if {[llength $macros] < 2} {
        error "Channels: column C not found"
    }
    set macros [lsort -integer -index 0 $macros]
    set x0 [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 2}]]
    set x1 [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
    set closers {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend closers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend closers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels {}
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set y0 [lindex $macros [expr {$index - 1}] 1]
        set y1 [lindex $macros $index 0]
        if {$y1 - $y0 < 50 * $dbu} {
            continue
        }
        set closed 0
        foreach closer $closers {
            if {[boxes_overlap $x1 $y0 [expr {$x1 + 60 * $dbu}] $y1 {*}$closer]} {
                set closed 1
            }
        }
        if {$closed} {
            lappend channels [list $x0 $y0 $x1 $y1]
        }
    }
    return $channels
}

# Drive the clock pins inside each closed channel from a buffer at its west
# mouth. The tree's estimate runs straight across the SRAMs and never sees
# the detour that routing takes into the channel. SRAM clock pins keep
# their own branches, which the SRAM loop check times.
proc clock_channel_feed {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fed 0
    foreach channel [enclosed_channels] {
        lassign $channel x0 y0 x1 y1
        set mouth [list [expr {($x0 - 20 * $dbu) / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        set moved 0
        set nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                lappend nets $net
            }
        }
        foreach net $nets {
            set driver ""
            set inside {}
            set moved_iterms {}
            foreach iterm [$net getITerms] {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set within [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
                if {[$iterm isOutputSignal]} {
                    set driver [list $iterm $within]
                } elseif {$within && ![[[$iterm getInst] getMaster] isBlock]} {
                    lappend inside [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    lappend moved_iterms $iterm
                }
            }
            if {$driver eq "" || [lindex $driver 1] || ![llength $inside]} {
                continue
            }
            # Find the new net by its load, since insert_buffer numbers the names
            set name clock_channel_$::clock_channel_buffers
            insert_buffer -load_pins $inside -buffer_cell sg13g2_buf_8 -location $mouth \
                -buffer_name $name -net_name ${name}_net
            [[lindex $moved_iterms 0] getNet] setSigType CLOCK
            incr ::clock_channel_buffers
            incr fed
            incr moved [llength $inside]
        }
        puts [format "Channels: channel from %.1f to %.1f um fed from (%.1f, %.1f) um, %d clock pins moved" \
            [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] {*}$mouth $moved]
    }
    return $fed
}
set ::clock_channel_buffers 0

# Split clock buffers over the fanout limit into copies on the same input,
# each driving a run of the loads along their longer spread, so that no
# clock pin gets a level deeper. A copy that takes its input net over the
# limit is split in the next round.
proc clock_fanout_split {limit} {
    set block [ord::get_db_block]
    set split 0
    for {set round 0} {$round < 6} {incr round} {
        set work {}
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] + [llength [$net getBTerms]] > $limit} {
                if {[llength [$net getBTerms]]} {
                    error "Fanout: [$net getName] drives a port and [llength $loads] pins"
                }
                lappend work [list $inst $loads]
            }
        }
        if {![llength $work]} {
            return $split
        }
        foreach item $work {
            lassign $item inst loads
            set points {}
            foreach iterm $loads {
                set box [$iterm getBBox]
                lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            set xs [lmap point $points {lindex $point 1}]
            set ys [lmap point $points {lindex $point 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set points [lsort -integer -index $axis $points]
            set count [llength $points]
            set groups [expr {($count + $limit - 1) / $limit}]
            set size [expr {($count + $groups - 1) / $groups}]
            set input [[$inst findITerm A] getNet]
            set location [$inst getLocation]
            for {set group 1} {$group < $groups} {incr group} {
                # Skip the names that an earlier stage used
                while {[$block findInst clock_split_$::clock_splits] ne "NULL"
                       || [$block findNet clock_split_${::clock_splits}_net] ne "NULL"} {
                    incr ::clock_splits
                }
                set name clock_split_$::clock_splits
                set copy [odb::dbInst_create $block [$inst getMaster] $name]
                $copy setLocation {*}$location
                $copy setPlacementStatus PLACED
                set output [odb::dbNet_create $block ${name}_net]
                $output setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm X] connect $output
                foreach point [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                incr ::clock_splits
                incr split
            }
            puts "Fanout: [$inst getName] drove $count clock pins, now [expr {min($size, $count)}] with $groups copies in all"
        }
    }
    error "Fanout: clock buffers still over $limit after six rounds"
}
set ::clock_splits 0
