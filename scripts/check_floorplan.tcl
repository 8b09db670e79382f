# Floorplan and scan check

# Read the placed database named by CHECK_ODB
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "check_floorplan: FAIL no database in CHECK_ODB"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "check_floorplan: %-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# Boxes as lists of um: x1 y1 x2 y2
proc box {object} {
    if {[catch {$object xMin}]} {
        set rect [$object getBBox]
    } else {
        set rect $object
    }
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}]
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) <= $tolerance}]
}

lassign [box [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
set core [box [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set keepout [list [expr {$die_x2 - 350.0}] [expr {$die_y2 - 350.0}] $die_x2 $die_y2]
lassign $keepout keepout_x keepout_y

# Macros by unit name
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach short {u_lb_l0 u_lb_l1 u_lb_l2 u_lb_l3 u_lb_r0 u_lb_r1 u_lb_r2 u_lb_r3 u_cen_l u_cen_r u_ofs u_td0 u_td1 u_td2 u_td3 u_td4} {
        if {[regexp "(^|\[./\])${short}(\[./\]|$)" [$inst getName]]} {
            dict set macros $short $inst
        }
    }
}
result macros [expr {[dict size $macros] == 16}] "[dict size $macros] of 16 SRAMs found by unit name"
if {[dict size $macros] != 16} {
    puts "check_floorplan: FAIL, stopped"
    exit 1
}
proc macro_box {short} {
    return [box [dict get $::macros $short]]
}
proc orient {short} {
    return [[dict get $::macros $short] getOrient]
}

# Utilization: cells and macros over the core less the keep-out. The clock
# tree and hold repair come later, so the placed figure must not exceed 54%
# yet, and one below 40% means that the outline is too large.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout kx1 ky1 kx2 ky2
set keepout_in_core [expr {max(0.0, min($kx2, $core_x2) - max($kx1, $core_x1)) * max(0.0, min($ky2, $core_y2) - max($ky1, $core_y1))}]
set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_in_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set width [expr {$core_x2 - $core_x1}]
set height [expr {$core_y2 - $core_y1}]
result utilization [expr {$utilization <= 54.0 && $utilization >= 40.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um less keep-out); target 54%% after the tree and repair" \
        $utilization $cell_area $macro_area $width $height]
set aspect [expr {$width / $height}]
result outline [expr {$aspect >= 1.35 && $aspect <= 1.65}] [format "core aspect %.2f, about 3:2" $aspect]

# Keep-out: no cell, macro, row, pin, signal or grid metal inside
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box $inst] $keepout]} {
        lappend intruders "instance [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [box $row] $keepout]} {
        lappend intruders "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[overlaps [box $shape] $keepout]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box $shape] $keepout]} {
                lappend intruders "grid [$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[overlaps [box $shape] $keepout]} {
                lappend intruders "signal [$net getName]"
                break
            }
        }
    }
}
result keepout [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] objects inside, first: [lindex $intruders 0]" : "350 x 350 um at the north-east corner is empty"}]

# Keep-out blockages: placement and every routing layer
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[overlaps [box [$obstruction getBBox]] $keepout]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
        lappend missing [$layer getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    if {[near [um [$rect xMin]] $keepout_x] && [near [um [$rect yMin]] $keepout_y] && [$blockage getMaxDensity] == 0} {
        set placement_blocked 1
    }
}
result blockages [expr {$placement_blocked && [llength $missing] == 0}] \
    [expr {[llength $missing] ? "no routing blockage on [join $missing {, }]" : ($placement_blocked ? "placement and all routing layers blocked" : "no placement blockage")}]

# Pin sides
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [box $bterm] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
proc pins {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}
set misplaced {}
lassign [macro_box u_lb_l2] - - - north_channel_low
lassign [macro_box u_lb_l0] - north_channel_high
lassign [macro_box u_lb_r0] - - - south_channel_low
lassign [macro_box u_lb_r2] - south_channel_high
lassign [macro_box u_td4] column_c_x1 - column_c_x2
foreach name [pins cam_l_*] {
    lassign [pin_centre $name] x y
    if {![near $x $die_x1 1.0] || $y < $north_channel_low || $y > $north_channel_high} {
        lappend misplaced $name
    }
}
foreach name [pins cam_r_*] {
    lassign [pin_centre $name] x y
    if {![near $x $die_x1 1.0] || $y < $south_channel_low || $y > $south_channel_high} {
        lappend misplaced $name
    }
}
foreach name [pins disp_*] {
    lassign [pin_centre $name] x y
    if {![near $x $die_x2 1.0] || $y > $keepout_y - 20.0} {
        lappend misplaced $name
    }
}
foreach name [concat [pins axil_*] [pins irq]] {
    lassign [pin_centre $name] x y
    if {![near $y $die_y1 1.0] || $x < $column_c_x1 - 100.0 || $x > $column_c_x2 + 100.0} {
        lappend misplaced $name
    }
}
foreach name [concat [pins rst_*] [pins test_mode] [pins scan_*]] {
    lassign [pin_centre $name] x y
    if {![near $y $die_y1 1.0]} {
        lappend misplaced $name
    }
}
foreach name {clk_core clk_ctrl} {
    lassign [pin_centre $name] x y
    if {![near $y $die_y2 1.0] || $x > $keepout_x || $x < $keepout_x - 100.0} {
        lappend misplaced $name
    }
}
result pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side, first: [lindex $misplaced 0]" : "[llength [$block getBTerms]] pins on their sides"}]

# Macro orientation, grid and region
set problems {}
dict for {short inst} $macros {
    lassign [box $inst] x1 y1 x2 y2
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$short is [$inst getOrient]"
    }
    if {[[$inst getBBox] xMin] % 5 || [[$inst getBBox] yMin] % 5} {
        lappend problems "$short is off the manufacturing grid"
    }
    if {abs($x1 / 0.48 - round($x1 / 0.48)) > 1e-6} {
        lappend problems "$short is off the 0.48 um site grid"
    }
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
        lappend problems "$short is outside the core"
    }

    # The pin edge must face at least 100 um free of other macros
    set facing [expr {[$inst getOrient] eq "R0" ? [list $x1 [expr {$y1 - 100.0}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + 100.0}]]}]
    if {[lindex $facing 1] < $core_y1 - 0.01 || [lindex $facing 3] > $core_y2 + 0.01} {
        lappend problems "$short faces the core edge"
    }
    dict for {other other_inst} $macros {
        if {$other ne $short && [overlaps [box $other_inst] $facing]} {
            lappend problems "$short faces $other"
        }
        if {$other ne $short && [overlaps [box $other_inst] [box $inst]]} {
            lappend problems "$short overlaps $other"
        }
    }
}
result orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "16 macros R0 or MX, on grid, pins facing channels"}]

# Regions of the floorplan table
set problems {}
proc expect {condition text} {
    upvar problems problems
    if {![uplevel 1 [list expr $condition]]} {
        lappend problems $text
    }
}
foreach {short wanted} {u_lb_l0 R0 u_lb_l1 R0 u_lb_l2 MX u_lb_l3 MX u_cen_l R0 u_lb_r0 MX u_lb_r1 MX u_lb_r2 R0 u_lb_r3 R0 u_cen_r MX
                        u_ofs R0 u_td0 R0 u_td1 MX u_td2 R0 u_td3 MX u_td4 R0} {
    expect {[orient $short] eq $wanted} "$short is [orient $short], not $wanted"
}
foreach short {u_lb_l2 u_cen_l u_lb_r0 u_lb_r2 u_cen_r} {
    expect {[near [lindex [macro_box $short] 0] [lindex [macro_box u_lb_l0] 0]]} "$short is not in column A1"
}
foreach short {u_lb_l3 u_lb_r1 u_lb_r3} {
    expect {[near [lindex [macro_box $short] 0] [lindex [macro_box u_lb_l1] 0]]} "$short is not in column A2"
}
foreach short {u_td1 u_td2 u_td3 u_td4} {
    expect {[near [lindex [macro_box $short] 0] [lindex [macro_box u_td0] 0]]} "$short is not in column C"
}
foreach short {u_lb_l0 u_lb_l1 u_td0} {
    expect {[near [lindex [macro_box $short] 3] $core_y2]} "$short is not flush with the north edge"
}
foreach short {u_lb_r0 u_lb_r1} {
    expect {[near [lindex [macro_box $short] 1] $core_y1]} "$short is not flush with the south edge"
}
foreach {upper lower} {u_lb_l0 u_lb_l2 u_lb_l1 u_lb_l3 u_lb_r2 u_lb_r0 u_lb_r3 u_lb_r1 u_td0 u_td1 u_td2 u_td3} {
    set channel [expr {[lindex [macro_box $upper] 1] - [lindex [macro_box $lower] 3]}]
    expect {$channel >= 139.99 && $channel <= 160.0} "channel between $upper and $lower is [format %.2f $channel] um"
}
foreach {upper lower} {u_lb_l2 u_cen_l u_cen_r u_lb_r2 u_td1 u_td2 u_td3 u_td4} {
    set gap [expr {[lindex [macro_box $upper] 1] - [lindex [macro_box $lower] 3]}]
    expect {$gap >= 0.0 && $gap <= 10.0} "$upper and $lower are not back to back ([format %.2f $gap] um)"
}
set under_td4 [list [lindex [macro_box u_td4] 0] [expr {[lindex [macro_box u_td4] 1] - 140.0}] [lindex [macro_box u_td4] 2] [lindex [macro_box u_td4] 1]]
expect {[lindex $under_td4 1] >= $core_y1} "no 140 um channel under u_td4"
lassign [macro_box u_ofs] ofs_x1 ofs_y1 ofs_x2 ofs_y2
lassign [macro_box u_lb_l1] a2_x1 - a2_x2
expect {$ofs_x1 >= $a2_x1 && $ofs_x2 <= $a2_x2} "u_ofs is not in column A2"
expect {abs(($ofs_y1 + $ofs_y2) / 2 - ($core_y1 + $core_y2) / 2) <= 0.05 * $height} "u_ofs is not at mid-height"
set gap_a [expr {$a2_x1 - [lindex [macro_box u_lb_l0] 2]}]
set gap_c [expr {[lindex [macro_box u_td0] 0] - $a2_x2}]
expect {$gap_a >= 60.0} "gap A1-A2 is [format %.2f $gap_a] um"
expect {$gap_c >= 60.0} "gap A2-C is [format %.2f $gap_c] um"
expect {[lindex [macro_box u_td0] 2] <= $keepout_x} "column C enters the keep-out"
result regions [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : [format "floorplan table met, gaps A1-A2 %.1f um and A2-C %.1f um" $gap_a $gap_c]}]

# Scan chains: trace each from scan_in to scan_out through buffers
proc sinks {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || $current in $seen} {
            continue
        }
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            }
        }
    }
    return $found
}
proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set input [expr {[string match sg13g2_slgcp_* [[$driver getMaster] getName]] ? "CLK" : "A"}]
                if {[$driver findITerm $input] ne "NULL"} {
                    set next [[$driver findITerm $input] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set problems {}
set visited 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set last_clock ""
    set latch_clock ""
    set ended ""
    while {$length <= $scan_flops + 1} {
        set next [sinks $net]
        if {[llength $next] != 1} {
            lappend problems "chain $chain forks or stops after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        if {$kind eq "latch"} {
            set latch_clock [clock_root $target GATE_N]
            set net [[$target findITerm Q] getNet]
            continue
        }
        set clock [clock_root $target CLK]
        if {$last_clock ne "" && $clock ne $last_clock && $latch_clock ne $last_clock} {
            lappend problems "chain $chain passes from $last_clock to $clock without a lockup latch at [$target getName]"
        }
        if {[clock_root $target SCE] ne "scan_en"} {
            lappend problems "[$target getName] takes its scan enable from '[clock_root $target SCE]'"
        }
        set last_clock $clock
        set latch_clock ""
        set last $target
        set net [[$target findITerm Q] getNet]
        incr length
        incr visited
    }
    lappend lengths $length
    if {$ended ne "scan_out\[$chain\]" && $ended ne ""} {
        lappend problems "chain $chain ends at $ended"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$visited != $scan_flops} {
    lappend problems "chains hold $visited of $scan_flops scan flops"
}
if {$longest - $shortest > max(2, 0.01 * $longest)} {
    lappend problems "chains range from $shortest to $longest flops"
}
result scan [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "8 chains of $shortest to $longest flops, $scan_flops scan flops"}]

# Routing layers: signals up to Metal5, grid on Metal1, Metal5 and TopMetal1
set settings [read [set file [open [file join [file dirname [info script]] .. flow fastroute.tcl]]]]
close $file
set layers_ok [regexp -- {-signal Metal\d-Metal5\M} $settings]
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $grid_layers} {
                    lappend grid_layers $layer
                }
            }
        }
    }
}
set bad_grid {}
foreach layer $grid_layers {
    if {$layer ni {Metal1 Metal5 TopMetal1}} {
        lappend bad_grid $layer
    }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} {
                lappend pin_layers $layer
            }
        }
    }
}
set bad_pins {}
foreach layer $pin_layers {
    if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        lappend bad_pins $layer
    }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && [[$tech findRoutingLayer $max_layer] getName] ne "Metal5"} {
    set layers_ok 0
}
result layers [expr {$layers_ok && [llength $bad_grid] == 0 && [llength $bad_pins] == 0 && "TopMetal2" ni $grid_layers}] \
    "signal routing to Metal5 in the flow: [expr {$layers_ok ? yes : no}], grid on [join [lsort $grid_layers] {, }], pins on [join [lsort $pin_layers] {, }]"

# Port delays in each mode
# Every port but the clocks needs a clocked input or output delay, max and min
# on both edges. The constraints are read back through write_sdc, because
# OpenSTA's unconstrained-endpoint check stays silent on an output whose delay
# was removed.
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc_dir [file normalize [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/constraints"}]]
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set problems {}
set checked {}

# Load the slow libraries, which the driving cells name
foreach library [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                     $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib] {
    if {![file readable $library] || [catch {read_liberty $library} message]} {
        lappend problems "cannot read [file tail $library]"
    }
}

# Read each mode and write it back
close [file tempfile written .sdc]
cd $root
set modes [expr {[llength $problems] ? {} : {func sgm_engine_func.sdc shift sgm_engine_shift.sdc implementation sgm_engine_impl.sdc}}]
foreach {mode file} $modes {
    set_mode $mode
    if {![file readable $sdc_dir/$file]} {
        lappend problems "$mode: no $sdc_dir/$file"
        continue
    }

    # Count a warning while reading as a fault, since OpenSTA only warns
    # about a missing clock or a delay on a port of the wrong direction
    sta::redirect_string_begin
    set stopped [catch {source $sdc_dir/$file} message]
    set warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {WARNING|ERROR}]
    if {$stopped} {
        lappend problems "$mode: $file stopped with '[lindex [split $message \n] 0]'"
        continue
    }
    if {[llength $warnings]} {
        lappend problems "$mode: [llength $warnings] warnings reading $file, first: [lindex $warnings 0]"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            lappend clock_ports [get_full_name $pin]
        }
    }
    write_sdc -no_timestamp $written
    set handle [open $written]
    set text [string map [list "\\\n" ""] [read $handle]]
    close $handle

    # Collect max and min, rise and fall, for each port
    set covered [dict create]
    foreach line [split $text \n] {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay -?[0-9.]+ (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind options ports]} {
            lappend problems "$mode: cannot read '$line'"
            continue
        }
        set clocked [regsub {\-clock \[get_clocks \{[^\}]+\}\] } $options "" options]
        regsub {\-reference_pin \[get_pins \{[^\}]+\}\] } $options "" options
        set sides {max min}
        set edges {rise fall}
        foreach option $options {
            switch -- $option {
                -max - -min { set sides [string range $option 1 end] }
                -rise - -fall { set edges [string range $option 1 end] }
                -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
                default { lappend problems "$mode: unknown option $option in '$line'" }
            }
        }
        if {!$clocked} {
            continue
        }
        foreach port $ports {
            foreach side $sides {
                foreach edge $edges {
                    dict set covered $port $kind $side $edge 1
                }
            }
        }
    }

    # Compare with the ports of the database
    set ports 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $port in $clock_ports} {
            continue
        }
        set kind [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        set missing {}
        foreach side {max min} {
            foreach edge {rise fall} {
                if {![dict exists $covered $port $kind $side $edge]} {
                    lappend missing "$side $edge"
                }
            }
        }
        if {[llength $missing] == 4} {
            lappend problems "$mode: $port has no $kind delay"
        } elseif {[llength $missing]} {
            lappend problems "$mode: $port lacks the $kind delay for [join $missing {, }]"
        }
        incr ports
    }
    lappend checked "$mode $ports"
}
file delete $written
result delays [expr {[llength $problems] == 0 && [llength $checked] == 3}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [lindex $problems 0]" : "ports with delays in $sdc_dir, by mode: [join $checked {, }]"}]

if {$failures} {
    puts "check_floorplan: FAIL ($failures checks)"
    exit 1
}
puts "check_floorplan: PASS"
