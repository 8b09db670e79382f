# B stepping hold and transition ECO, one pass

# Read the three corners and the pass's starting database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set reports $::env(ECO_REPORTS)
set pass $::env(ECO_PASS)
define_corners slow typ fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
                               fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
        read_liberty -corner $corner $srams/${macro}_$macros.lib
    }
}
read_db $::env(ECO_START)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place, fill aside
proc cell_table {block} {
    set table [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $table
}

# Take the cells of the base, against which sizes and moves count
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set start [cell_table [[$base_db getChip] getBlock]]
odb::dbDatabase_destroy $base_db

# Read the B stepping constraints on the built tree between two reads of the
# parasitics, because port loads set after a SPEF are timed wrongly until it
# is read once more. The SPEF comes from a session of its own, because
# extraction drops the router's patches from the database in memory. The
# estimate from placement comes first, so that repair estimates each net
# that it changes, which would otherwise have no wire load. The fillers go
# first, because removed after the estimate, on a database that this script
# wrote, repair stopped with EST-0104 (inconsistent parasitics state).
remove_fillers
estimate_parasitics -placement
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set ::clock_tree_built 1
source eco/constraints/sgm_engine_impl.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report slack at each corner, and slew and load misses
proc report_state {label} {
    foreach corner {slow typ fast} {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
        puts [format "ECO: %s %s setup WNS %.3f ns, hold WNS %.3f ns" $label $corner $setup $hold]
    }
    puts [format "ECO: %s %d setup and %d hold endpoints miss, %d slew and %d load misses" $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators > $::env(ECO_REPORTS)/[string map {" " _} $label]_misses.rpt
}
report_state "$pass before"

# Freeze the clock tree, registers, latches, clock gates and macros
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set frozen {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ([$master isBlock] || [$master isSequential] || [on_clock $inst])} {
        lappend frozen $inst
    }
}
puts "ECO: [llength $frozen] clock tree cells, registers and macros are frozen"

# Give registers, latches and clock gates no size to change to, and set only
# the tree's buffers dont_touch, because a dont_touch cell takes no buffer
# ahead of its data pins (RSZ-3006)
set sequential {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend sequential [$master getName]
        }
    }
}
set_dont_use $sequential
foreach inst $frozen {
    if {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
    }
}

# Lock every placed cell but those named, and return the locked ones
proc lock_all_but {names} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Signal nets of the cells given, by name
proc signal_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# Repair with the fillers out of the way
source flow/fastroute.tcl
source eco/eco_route.tcl
set previous [cell_table $block]

# Put repeaters on each signal net whose extracted slew comes within 7% of
# the B stepping's 0.75 ns, as its constraints set it, before repair sees
# the net. Repair judges a net by its shortest tree, and on run 13's
# closure database it left nets whose routed wires were far heavier: a
# 970 um wire behind a buf_16 reached 0.94 ns at its far end, and a 446 um
# one behind a buf_8 had 1.66 kohm and 406 fF at the typical corner (about
# twice the resistance and five times the capacitance of the estimate,
# from detours and coupling), and came to 0.80 ns. Run 13's fifth ECO put
# one repeater halfway along each such wire, and some halves were still
# over 0.70 ns. So the loads more than 100 um from the driver get a chain
# of buf_8 repeaters on the straight line from the driver to their centre,
# one every 300 um or less (each segment at most a fifth of the 970 um
# wire's delay), and one beside the driver as well when the driver's own
# pin is over. A net whose loads all lie near its driver is left to
# repair.
set slew_limit 0.75
set repeater_threshold 0.70
set repeater_spacing 300.0
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set_max_transition $repeater_threshold [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set near_misses [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set over [dict create]
set over_pins [dict create]
foreach line [split $near_misses \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL"} {
            continue
        }
        dict set over_pins [pin_name $iterm] 1
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
            dict set over [$net getName] $net
        }
    }
}
set repeaters 0
set left_to_repair 0
dict for {net_name net} $over {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} {
        incr left_to_repair
        continue
    }
    lassign [pin_xy $driver] dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        if {abs($x - $dx) + abs($y - $dy) > 100 * $dbu} {
            lappend far [sta::find_pin [pin_name $iterm]]
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {![llength $far]} {
        incr left_to_repair
        continue
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set segments [expr {max(2, int(ceil((abs($cx - $dx) + abs($cy - $dy)) / ($repeater_spacing * $dbu))))}]
    set first [expr {[dict exists $over_pins [pin_name $driver]] ? 0 : 1}]
    set chain 0
    for {set step [expr {$segments - 1}]} {$step >= $first} {incr step -1} {
        set x [expr {($dx + ($cx - $dx) * $step / double($segments)) / $dbu}]
        set y [expr {($dy + ($cy - $dy) * $step / double($segments)) / $dbu}]
        insert_buffer -load_pins $far -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name eco_repeater_${pass}_$repeaters -net_name eco_repeater_net_${pass}_$repeaters
        # The new buffer drives the far loads now, and is the next one's load
        set buffer ""
        foreach iterm [[[sta::sta_to_db_pin [lindex $far 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        set far {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                lappend far [sta::find_pin [pin_name $iterm]]
            }
        }
        incr repeaters
        incr chain
    }
    puts [format "ECO: %s %d repeaters on %s, %d um from the driver to its far loads" $pass $chain $net_name \
        [expr {round((abs($cx - $dx) + abs($cy - $dy)) / $dbu)}]]
}
puts "ECO: $pass put $repeaters repeaters on [dict size $over] nets within 7% of the slew limit, $left_to_repair left to repair"

# Repair slew with 30% in hand and load with 15%, then setup and hold at
# every corner by buffering and sizing only, so that no cell is removed,
# cloned or has its pins swapped. New buffers from slew repair are buf_4 or
# larger, because their routed wires come out longer than repair's
# estimate: run 13's second ECO added two buf_2 fanout buffers whose
# routed slew was 0.79 and 0.88 ns.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin 30 -cap_margin 15 -verbose
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}

# Buffer each driver that is still over the slew limit on its extracted
# wires, beside the driver. Repair saw these nets under the limit by its
# own estimate: with 30% on slew, run 13's second ECO still left 42 pins
# over 0.75 ns, most on nets of register outputs in u_path_td.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set misses [sta::redirect_string_end]
set drivers {}
foreach line [split $misses \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [get_property $pin direction] eq "output"} {
            lappend drivers $name
        }
    }
}
set slew_buffers 0
foreach name [lsort -unique $drivers] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getInst] isDoNotTouch]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set loads [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name]] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_buffer_${pass}_$slew_buffers -net_name eco_slew_net_${pass}_$slew_buffers
    incr slew_buffers
}
puts "ECO: $pass buffered [llength [lsort -unique $drivers]] drivers over the slew limit, $slew_buffers of them"

# Repair setup and hold, estimating from placement the nets that repair
# changes, as read above (see flow/repair_estimate.tcl)
source flow/repair_estimate.tcl
repair_timing_on_estimate $pass -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent 2 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose

# Join each SRAM pin that repair put behind a new buffer to the diode that
# stood beside it, since the ECO may add no diode
source flow/macro_diodes.tcl
set moved_diodes [lindex [macro_diodes $pass move] 3]

# Sort the changes, and stop on a removed cell or a changed frozen one
set added {}
set sized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $previous $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $previous $name] 0] ne [[$inst getMaster] getName]} {
        dict set sized $name $inst
    }
}
set removed [expr {[dict size $previous] + [llength $added] - [dict size [cell_table $block]]}]
if {$removed} {
    error "ECO: repair removed $removed cells"
}
foreach inst $frozen {
    if {[[$inst getMaster] getName] ne [lindex [dict get $start [$inst getName]] 0]} {
        error "ECO: repair resized the frozen cell [$inst getName]"
    }
}
puts "ECO: $pass repair added [llength $added] cells and resized [dict size $sized]"

# Legalize the resized cells first, each within six sites and one row of its
# place in the base, which keeps every move under 5 um. A resized cell with
# no room that near takes back its master, place and orientation. Put back
# without its orientation, a cell that legalization had flipped lost its
# supply (PSM-0069 on u_path_td/place25972 in run 13's third ECO).
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    dict for {name inst} $sized {
        if {[dict exists $start $name]} {
            $inst setOrient [lindex [dict get $start $name] 3]
            $inst setLocation {*}[lrange [dict get $start $name] 1 2]
        }
    }
    set locked [lock_all_but $sized]
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement {3 4}} message]
    set text [utl::teeStringEnd]
    unlock $locked
    if {!$failed} {
        break
    }
    set refused [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $text]
    if {![llength $refused]} {
        error "ECO: legalization stopped without naming a cell: $message"
    }
    foreach {line name} $refused {
        lassign [dict get $previous $name] master x y orient
        set inst [dict get $sized $name]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x $y
        dict unset sized $name
        puts "ECO: $name has no room for its new size within 5 um and keeps $master"
    }
}
if {$failed} {
    error "ECO: the resized cells could not be legalized in three attempts"
}

# Then legalize the new cells with every other cell locked
set fresh [dict create]
foreach inst $added {
    dict set fresh [$inst getName] $inst
}
set locked [lock_all_but $fresh]
detailed_placement
unlock $locked
check_placement

# Route again only the nets of new and resized cells, and keep every other
# wire. Incremental global routing starts only now, as in the closure ECO,
# and the touched nets are joined again so that it routes them.
set touched [signal_nets [concat $added [dict values $sized] $moved_diodes]]
puts "ECO: $pass touched [dict size $touched] nets"
set route_args [list -output_drc $reports/${pass}_route_drc.rpt -verbose 0]
global_route -start_incremental
eco_reconnect [dict keys $touched]
set unrouted [eco_unroute_all [dict keys $touched]]
global_route -end_incremental
set routed [eco_route $unrouted $route_args]

# Count the nets over the antenna rule, which eco/eco_antenna.tcl splits
# in a session of its own after the pass
set antenna_nets [check_antennas]
puts "ECO: $pass leaves $antenna_nets nets over the antenna rule"

# List the nets routed again
set routed [lsort -unique $routed]
set listing [open $reports/${pass}_rerouted.txt w]
puts $listing [join $routed \n]
close $listing
puts "ECO: $pass routed [llength $routed] nets again, [dict size $touched] of them touched by repair"

# Fill the rows again, join every new cell to the supplies, and write the
# result before extraction drops the router's patches
foreach inst $frozen {
    $inst setDoNotTouch 0
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)

# Count the changes against the base
set added 0
set resized 0
set moved 0
set largest 0.0
dict for {name place} [cell_table $block] {
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master x y
    lassign $place new_master new_x new_y
    if {$new_master ne $master} {
        incr resized
    }
    set distance [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
    if {$distance > 0} {
        incr moved
        set largest [expr {max($largest, $distance)}]
    }
}
puts [format "ECO: %s against the base, %d cells added, %d resized, %d moved, the largest move %.2f um" \
    $pass $added $resized $moved $largest]

# Extract the routed result and report it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $reports/${pass}_routed_$corner.spef
    read_spef -corner $corner $reports/${pass}_routed_$corner.spef
    adjust_rc -cc_factor [expr {1.0 / $scale}] -gndc_factor [expr {1.0 / $scale}]
}
report_state "$pass after"
