# Transition and setup ECO on the routed database: repeaters along the way
# round the SRAMs, and SRAM read buffers off failing paths

# The closure passes repair transition with buffers on the straight line
# from driver to loads, on placement estimates. Around column C the routed
# wires go round the macros: in run 23, u_path_td/net32404 ran about 3.5 mm
# from the channel between u_td0 and u_td1, out at its west end, down past
# the column's foot and up its east side into the channel between u_td2 and
# u_td3, 440 um below the driver; a buf_8 drove 0.643 pF, and its load saw
# 1.297 ns. Here each net with a pin over SLEW_THRESHOLD (80% of the
# limit: 0.6 ns for the grade, 0.8 ns for the base revision) at the slow
# corner, on the extracted wires, gains repeaters on the shortest
# way round the macros and the keep-out, at equal steps, driving the loads
# that lie past the middle of that way. Then only those nets are routed
# again.

# Read both corners, the routed database and the extracted parasitics
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc report_state {label} {
    puts [format "Slew ECO: %s setup WNS %.3f ns (%d endpoints), hold WNS %.3f ns (%d endpoints), %d slew misses" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count]]
}
report_state "before:"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set threshold $::env(SLEW_THRESHOLD)
set step_um 600.0
set pass [file rootname [file tail $::env(ECO_OUT_ODB)]]

# Pins over the threshold at the slow corner, by net: the net in the
# timer, and the database's terminals of the pins over
set over [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$net eq "" || $iterm eq "NULL" || $iterm eq ""} {
        puts "Slew ECO: [get_full_name $pin] at [format %.3f $slew] ns left as it is (a port or no net)"
        continue
    }
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $over $name]} {
        dict set over $name net $net
        dict set over $name iterms {}
    }
    dict with over $name {
        lappend iterms $iterm
    }
    puts [format "Slew ECO: %s at %.3f ns" [get_full_name $pin] $slew]
}
puts "Slew ECO: [dict size $over] nets with a pin over $threshold ns"

# Grid of 10 um over the core, closed where a macro (with 4 um round it) or
# a placement blockage lies, for the shortest way from driver to loads
set grid_um 10.0
set grid [expr {round($grid_um * $dbu)}]
set core [$block getCoreArea]
set gx0 [$core xMin]
set gy0 [$core yMin]
set nx [expr {([$core xMax] - $gx0) / $grid}]
set ny [expr {([$core yMax] - $gy0) / $grid}]
array set closed {}
proc close_box {x1 y1 x2 y2} {
    global closed gx0 gy0 grid nx ny
    set i1 [expr {max(0, ($x1 - $gx0) / $grid)}]
    set i2 [expr {min($nx - 1, ($x2 - $gx0) / $grid)}]
    set j1 [expr {max(0, ($y1 - $gy0) / $grid)}]
    set j2 [expr {min($ny - 1, ($y2 - $gy0) / $grid)}]
    for {set i $i1} {$i <= $i2} {incr i} {
        for {set j $j1} {$j <= $j2} {incr j} {
            set closed($i,$j) 1
        }
    }
}
set halo [expr {4 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        close_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    close_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The open grid cell nearest to a point
proc grid_cell {x y} {
    global closed gx0 gy0 grid nx ny
    set i0 [expr {min($nx - 1, max(0, ($x - $gx0) / $grid))}]
    set j0 [expr {min($ny - 1, max(0, ($y - $gy0) / $grid))}]
    for {set r 0} {$r < 60} {incr r} {
        for {set di -$r} {$di <= $r} {incr di} {
            foreach dj [list [expr {$r - abs($di)}] [expr {abs($di) - $r}]] {
                set i [expr {$i0 + $di}]
                set j [expr {$j0 + $dj}]
                if {$i >= 0 && $i < $nx && $j >= 0 && $j < $ny && ![info exists closed($i,$j)]} {
                    return "$i,$j"
                }
            }
        }
    }
    error "Slew ECO: no open grid cell near ($x, $y)"
}

# Breadth-first search from one cell over the open grid: fills dist and from
proc grid_search {start} {
    global closed nx ny dist from
    array unset dist
    array unset from
    set dist($start) 0
    set front [list $start]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            lassign [split $cell ,] i j
            set d [expr {$dist($cell) + 1}]
            foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                set a [expr {$i + $di}]
                set b [expr {$j + $dj}]
                if {$a < 0 || $a >= $nx || $b < 0 || $b >= $ny} {
                    continue
                }
                set n "$a,$b"
                if {[info exists closed($n)] || [info exists dist($n)]} {
                    continue
                }
                set dist($n) $d
                set from($n) $cell
                lappend next $n
            }
        }
        set front $next
    }
}
proc cell_point {cell} {
    global gx0 gy0 grid dbu
    lassign [split $cell ,] i j
    return [list [expr {($gx0 + ($i + 0.5) * $grid) / double($dbu)}] [expr {($gy0 + ($j + 0.5) * $grid) / double($dbu)}]]
}
proc iterm_cell {iterm} {
    set box [$iterm getBBox]
    return [grid_cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note each net's pins, to route again the nets that change, as
# flow/closure_eco.tcl does
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    return [lsort $pins]
}
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set shapes [$net getName] [net_shape $net]
        }
    }
    return $shapes
}
proc changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
            lappend changed $name
        }
    }
    return $changed
}
set before [net_shapes]

# Repeaters per net
set added 0
foreach name [lsort [dict keys $over]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        puts "Slew ECO: $name left as it is (a port net or not in the database)"
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        puts "Slew ECO: $name left as it is (no driver)"
        continue
    }
    grid_search [iterm_cell $driver]
    # The timer's pin of each load
    set sta_pin [dict create]
    foreach pin [get_pins -of_objects [dict get $over $name net]] {
        dict set sta_pin [sta::sta_to_db_pin $pin] $pin
    }
    # Way to each load, and the farthest load over the threshold (every
    # load, where the driver's own pin is over it)
    set pins_over [dict get $over $name iterms]
    set far_cell ""
    set far 0
    set load_dist [dict create]
    foreach iterm $loads {
        set cell [iterm_cell $iterm]
        if {![info exists dist($cell)]} {
            error "Slew ECO: no way from the driver of $name to a load"
        }
        dict set load_dist $iterm $dist($cell)
        if {($iterm in $pins_over || $driver in $pins_over) && $dist($cell) > $far} {
            set far $dist($cell)
            set far_cell $cell
        }
    }
    if {$far_cell eq ""} {
        puts "Slew ECO: $name left as it is (no load over $threshold ns)"
        continue
    }
    set length [expr {$far * $grid_um}]
    set count [expr {max(1, int(ceil($length / $step_um)) - 1)}]
    # The loads past the middle of the way, and the way back from the farthest
    set served {}
    dict for {iterm d} $load_dist {
        if {$d * 2 > $far} {
            lappend served [dict get $sta_pin $iterm]
        }
    }
    set way [list $far_cell]
    while {[info exists from([lindex $way end])]} {
        lappend way $from([lindex $way end])
    }
    set way [lreverse $way]
    puts [format "Slew ECO: %s, %d loads, way of %.0f um to the farthest load over %.2f ns, %d repeaters for %d loads" \
        $name [llength $loads] $length $threshold $count [llength $served]]
    # Insert from the loads' end back toward the driver
    set load_pins $served
    for {set k $count} {$k >= 1} {incr k -1} {
        set point [cell_point [lindex $way [expr {$far * $k / ($count + 1)}]]]
        set buffer slew_repeater_${pass}_$added
        set on_net [lmap iterm [[$block findNet $name] getITerms] {$iterm getInst}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location $point \
            -buffer_name $buffer -net_name slew_net_${pass}_$added
        # The buffer takes a name in the driver's module; find its input
        # on the driver's net, as the cell that was not there before
        set load_pins {}
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm getInst] ni $on_net} {
                set inst_name [[$iterm getInst] getName]
                lappend load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $load_pins] != 1} {
            error "Slew ECO: $buffer not found on $name"
        }
        puts [format "Slew ECO:   %s at (%.1f, %.1f)" $inst_name {*}$point]
        incr added
    }
}
puts "Slew ECO: $added repeaters added"

# Setup: an SRAM read buffer on a failing path goes, where its routed load
# is under the 40% of the read pin's 64 fF that placement buffered at. In
# run 23, u_lb_l2's A_DOUT[7] reached u_linebuf_l/rd_word[135] through a
# buf_8 driving 0.025 pF, and the path missed by 0.001 ns: the buffer took
# 0.131 ns with derating, and the macro's read delay rises by about 0.055 ns
# from 0.010 to 0.034 pF (the slow library's table), so the macro driving
# the register's wire itself gains about 0.08 ns.
set removed {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq ""} {
            continue
        }
        set inst_name [get_full_name $inst]
        if {![string match *sram_read_buffer_* $inst_name] || $inst_name in $removed} {
            continue
        }
        set out [get_nets -of_objects [get_pins $inst_name/X]]
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name $out]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
            error "Slew ECO: no load for [get_full_name $out]"
        }
        if {$load < 0.4 * 0.064} {
            puts [format "Slew ECO: %s removed, %.4f pF routed load, on the path to %s at %.3f ns" $inst_name $load \
                [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
            lappend removed $inst_name
        }
    }
}
if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
puts "Slew ECO: [llength $removed] SRAM read buffers removed"

# Give SRAM pins and SRAM-driven gates on changed nets their own diodes,
# as the closure passes do
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] macro_diodes_gather.tcl]
macro_diodes_gather slew_$pass
macro_diodes slew_$pass move
macro_diodes slew_$pass add
detailed_placement
check_placement
report_state "after repeaters, estimated:"

# Route again only the changed nets, as the closure passes do
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set touched [changed_nets $before]
puts "Slew ECO: [llength $touched] nets touched"
# A net that a repeater split keeps its name and the guides of its old
# route, which end at the old loads. In the first try on run 23's database
# (run 25) the router followed them and then found its way off them to the
# repeater: net27753 ran from the capture registers below u_td4 round the
# column's east end to its old load at (2116, 1231) and back to its
# repeater at (1945, 1032), 0.57 pF, and the repeater's input saw 1.34 ns.
# So every touched net loses its guides and is routed as a new net, as
# flow/stale_guides.tcl does.
foreach name $touched {
    set net [$block findNet $name]
    if {![llength [$net getBTerms]]} {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
}
global_route -start_incremental
eco_reconnect $touched
set routed [eco_unroute_all $touched]
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/${pass}_slew_route_drc.rpt -verbose 0]
set routed [eco_route $routed $route_args]
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set before [net_shapes]
    global_route -start_incremental
    repair_antennas
    set changed [changed_nets $before]
    puts "Slew ECO: antenna round [expr {$round + 1}] changed [llength $changed] nets"
    set unrouted [eco_unroute_all $changed]
    global_route -end_incremental
    lappend routed {*}[eco_route $unrouted $route_args]
}
puts "Slew ECO: [llength [lsort -unique $routed]] nets routed again"

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
