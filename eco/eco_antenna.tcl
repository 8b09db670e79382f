# B stepping ECO: antenna splits after a pass

# Read the three corners and the pass's database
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
read_db $::env(ECO_OUT_ODB)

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

source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split with the fill out of the way
remove_fillers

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

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

source flow/fastroute.tcl
source eco/eco_route.tcl
set route_args [list -output_drc $reports/${pass}_antenna_route_drc.rpt -verbose 0]
set routed {}

# Split each net that breaks the antenna rule at its failing gate, because
# the ECO may add only buffers. An sg13g2_buf_16 goes beside the gate, so the
# long wire ends at the buffer's input, whose gate is about six times a small
# cell's; layer jumpers in the global route were tried first and left the
# same nets over the rule after three rounds. Both halves are routed again.
# Each round of splits runs in a session of its own after the pass: a
# detailed route after another one in the same session stopped the router
# with a segmentation fault in pin access three times (runs 30 to 32).
proc antenna_pins {report} {
    check_antennas -report_file $report
    set pins {}
    set pin ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $pins} {
            lappend pins $pin
        }
    }
    close $stream
    return $pins
}
set splits 0
foreach round [list $::env(ECO_ANTENNA_ROUND)] {
    set pins [antenna_pins $reports/${pass}_antenna_$round.rpt]
    if {![llength $pins]} {
        break
    }
    set existing [cell_table $block]
    foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: the antenna report names $name, which is not a pin"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        lassign [$inst getLocation] x y
        set buffer eco_antenna_${pass}_$splits
        insert_buffer -load_pins [sta::find_pin [pin_name $iterm]] -buffer_cell sg13g2_buf_16 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name eco_antenna_net_${pass}_$splits
        incr splits
    }
    set fresh [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            dict set fresh [$inst getName] $inst
        }
    }
    puts "ECO: $pass antenna round $round split [llength $pins] nets"
    source flow/macro_diodes.tcl
    set moved_diodes [lindex [macro_diodes ${pass}_antenna$round move] 3]
    set locked [lock_all_but $fresh]
    detailed_placement
    unlock $locked
    check_placement
    set nets [dict keys [signal_nets [concat [dict values $fresh] $moved_diodes]]]
    global_route -start_incremental
    eco_reconnect $nets
    set unrouted [eco_unroute_all $nets]
    global_route -end_incremental
    lappend routed {*}[eco_route $unrouted $route_args]
}
set antenna_nets [check_antennas]
puts "ECO: $pass antenna step leaves $antenna_nets nets over the antenna rule, [llength [lsort -unique $routed]] nets routed again"

# Fill the rows again and write the pass's database in place
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT_ODB)
