# Timing closure ECO on the routed database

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

# Read the parasitics that flow/extract.tcl wrote from this database in a
# session of its own (extraction here would drop the router's patches).
# Estimate from placement first, so that repair estimates each net that it
# changes. Without that, new nets had no wire load: in the first try on
# run 12's base, a fanout buffer (buf_1) was left driving 0.232 pF at
# 1.46 ns, and setup fell from -0.082 to -1.029 ns once routed. The fillers
# go first, because removed after the estimate, on a database that this
# script wrote, repair stopped with EST-0104 (inconsistent parasitics state).
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_SPEF)_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report setup and hold at both corners
proc report_state {label} {
    puts [format "ECO: %s setup WNS %.3f ns TNS %.2f ns (%d endpoints), hold WNS %.3f ns TNS %.2f ns (%d endpoints), %d slew and %d load misses" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
# ECO_REPORT_ONLY names a finished pass, which is only reported
if {[info exists ::env(ECO_REPORT_ONLY)]} {
    report_state "$::env(ECO_REPORT_ONLY):"
} else {
    report_state "before:"
}
foreach check {max min} {
    foreach path_end [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        puts [format "ECO: %s %7.3f %s -> %s" $check [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

if {[info exists ::env(ECO_REPORT_ONLY)]} {
    source [file join [file dirname [info script]] port_registers.tcl]
    port_report "$::env(ECO_REPORT_ONLY):" [port_register_names]
    exit
}
set pass [file rootname [file tail $::env(ECO_OUT_ODB)]]

# Note each net's pins and the places of their cells, to find the nets that repair touches
set block [ord::get_db_block]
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

# Give far port registers a leaf buffer of their own, in the first pass
if {[info exists ::env(ECO_PORT_CLOCKS)]} {
    source [file join [file dirname [info script]] port_clocks.tcl]
}

source [file join [file dirname [info script]] fastroute.tcl]

# ECO_PORT_ONLY stops after the port-clock step, so that the moved clock
# nets are routed and extracted before any repair reads their delays
if {![info exists ::env(ECO_PORT_ONLY)]} {
    # The second pass first removes every chain of four or more rebuffers in
    # series, each driving only the next: the first pass's setup repair can
    # string dozens of them on a path, which its estimate of their new nets
    # passes and which the routed wires then fail by more than the second
    # pass can repair (39 sg13g2_buf_1 on u_csr/act_track_l[65] to
    # u_coord/delta_x[0][10], -0.858 ns once extracted). Repair then mends
    # the path again from the extracted parasitics.
    if {$pass eq "6_1_fill"} {
        set chained {}
        foreach inst [$block getInsts] {
            if {![string match *rebuffer* [$inst getName]]} {
                continue
            }
            # Start at a rebuffer whose driver is no rebuffer with one load
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq ""} {
                continue
            }
            set driver [$input getFirstOutput]
            if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]] \
                    && [llength [$input getITerms]] == 2} {
                continue
            }
            set chain [list $inst]
            set current $inst
            while 1 {
                set output ""
                foreach iterm [$current getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set output [$iterm getNet]
                    }
                }
                if {$output eq "" || [llength [$output getITerms]] != 2} {
                    break
                }
                set next ""
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        set next [$iterm getInst]
                    }
                }
                if {$next eq "" || ![string match *rebuffer* [$next getName]]} {
                    break
                }
                lappend chain $next
                set current $next
            }
            if {[llength $chain] >= 4} {
                puts "ECO: chain of [llength $chain] rebuffers from [$inst getName] removed"
                foreach member $chain {
                    lappend chained [$member getName]
                }
            }
        }
        if {[llength $chained]} {
            remove_buffers {*}$chained
        }
        puts "ECO: [llength $chained] rebuffers in chains removed"
    }

    # Repair slew to 70% of the limit and load to 80%, as the flow does
    repair_design -slew_margin 30 -cap_margin 20 -verbose

    # Buffer each SRAM input whose slew passes 0.45 ns, three quarters of its
    # limit at the slow corner, beside the macro. Repair estimates these nets
    # by their shortest tree, while the routed wires detour along the macros'
    # pin rows: run 13's first pass left ten SRAM inputs over the limit, up to
    # 0.807 ns, on nets that drive two macros.
    set dbu [$block getDbUnitsPerMicron]
    set sram_buffers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set below [expr {[$inst getOrient] eq "R0"}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] < 0.45} {
                continue
            }
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set y [expr {$below ? [$box yMin] / double($dbu) - 8.0 : [$box yMax] / double($dbu) + 8.0}]
            insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location [list $x $y] \
                -buffer_name sram_input_buffer_${pass}_$sram_buffers -net_name sram_input_net_${pass}_$sram_buffers
            incr sram_buffers
        }
    }
    puts "ECO: $sram_buffers SRAM inputs buffered beside the macro"

    # Repair setup and hold at both corners with 0.1 ns and 0.05 ns in hand
    # for the routing of the changed nets, then legalize only what moved
    source [file join [file dirname [info script]] repair_estimate.tcl]
    repair_timing_on_estimate $pass -setup -hold -setup_margin 0.1 -hold_margin 0.05 -verbose

    # Give the SRAM pins that repair moved to new nets their own diodes:
    # a diode of their net placed again, else a spare one near them joined
    # to it, else a new one
    source [file join [file dirname [info script]] macro_diodes.tcl]
    source [file join [file dirname [info script]] macro_diodes_gather.tcl]
    macro_diodes_gather $pass
    macro_diodes $pass move
    macro_diodes $pass add
}
detailed_placement
check_placement
report_state "after repair, estimated:"

# Route again only the nets that repair touched. Incremental global routing
# starts only now, because during repair it stopped on nets that it was
# asked to estimate (GRT-0703, no segment reaches the pin). Each touched net
# is joined to its pins once more so that it routes them, and loses its wire
# ahead of global_route -end_incremental, so that guides are written for it.
source [file join [file dirname [info script]] eco_route.tcl]
set touched [changed_nets $before]
puts "ECO: [llength $touched] nets touched by repair"
global_route -start_incremental
eco_reconnect $touched
set routed [eco_unroute_all $touched]
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/${pass}_route_drc.rpt -verbose 0]
set routed [eco_route $routed $route_args]

# Repair antennas on the new wires, as the routing stage does, and route
# again the nets that the diodes join
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set before [net_shapes]
    global_route -start_incremental
    repair_antennas
    set changed [changed_nets $before]
    puts "ECO: antenna round [expr {$round + 1}] changed [llength $changed] nets"
    set unrouted [eco_unroute_all $changed]
    global_route -end_incremental
    lappend routed {*}[eco_route $unrouted $route_args]
}
set routed [lsort -unique $routed]
set listing [open $::env(ECO_REPORTS)/${pass}_repaired_nets.txt w]
puts $listing [join $routed \n]
close $listing
puts "ECO: [llength $touched] nets touched by repair, [llength $routed] nets routed again"

# Fill the rows again, join every new cell to the supplies, and write the
# result; flow/extract.tcl extracts it in a session of its own, and this
# script with ECO_REPORT_ONLY set reports it
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
