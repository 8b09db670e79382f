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

# Extract with the flow's nominal rules, and scale the wire capacitance by
# 1.12 for the slow corner and 0.88 for the fast one, as sign-off does with
# these rules. At nominal the first pass of run 09 read setup 0.6 ns better
# than sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set pass [file rootname [file tail $::env(ECO_OUT_ODB)]]
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_REPORTS)/${pass}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(ECO_REPORTS)/${pass}_fast.spef
read_spef -corner slow $::env(ECO_REPORTS)/${pass}_slow.spef
read_spef -corner fast $::env(ECO_REPORTS)/${pass}_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report setup and hold at both corners
proc report_state {label} {
    puts [format "ECO: %s setup WNS %.3f ns TNS %.2f ns (%d endpoints), hold WNS %.3f ns TNS %.2f ns (%d endpoints)" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::endpoint_violation_count min]]
}
report_state "before:"
foreach check {max min} {
    foreach path_end [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        puts [format "ECO: %s %7.3f %s -> %s" $check [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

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
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [net_shape $net]
}

# Repair with the fillers out of the way
source [file join [file dirname [info script]] fastroute.tcl]
remove_fillers
global_route -start_incremental

# Repair slew and load with a fifth in hand, because sign-off's slow corner
# takes 12% more wire capacitance than this extraction
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Give each register and SRAM clock pin that a long tree wire slows down a
# buffer of its own beside it. 0.2 ns at the slow corner keeps the pin under
# the 150 ps that sign-off allows at the typical corner.
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.2} {
        lappend slow_pins $pin
    }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $slow_pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -load_pins [list $pin] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name clock_pin_buffer_$index -net_name clock_pin_net_$index
    incr index
}
puts "ECO: [llength $slow_pins] clock pins over 0.2 ns at the slow corner get a buffer"

# Repair setup and hold at both corners, then legalize only what moved
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.03 -verbose
detailed_placement
check_placement

# Unroute every net whose pins or cells changed, and route it again
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "ECO: $touched nets touched by repair"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/${pass}_route_drc.rpt -verbose 0]

# The router can refuse to read back some of its own wires (DRT-1010, a
# non-orthogonal segment). Then route every signal net again on its guides.
if {[catch {detailed_route {*}$route_args} message]} {
    puts "ECO: incremental routing stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}

# Repair antennas on the new wires, as the routing stage does
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# Fill the rows again and join every new cell to the supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# Report with estimated parasitics on the touched nets
report_state "after:"
write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp $::env(ECO_OUT_SDC)
