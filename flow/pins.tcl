# Pin placement

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set keepout_x [expr {$die_right - 350.0}]
set keepout_y [expr {$die_top - 350.0}]

# Ports matching the patterns, in order, buses by bit
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Nearest track of a layer's grid across its preferred direction, in um
proc on_track {layer_name position} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "Pins: no track grid on $layer_name"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track [expr {round(($position * $dbu - $origin) / double($step))}]
    set track [expr {max(0, min($count - 1, $track))}]
    return [expr {($origin + $track * $step) / double($dbu)}]
}

# Place pins along one edge from a start point at a fixed pitch, each on a
# track of its layer, because the router can't read back the jogs that it
# leaves at an off-track pin
proc edge_pins {names edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set position $start
    foreach name $names {
        set position [on_track [expr {$edge in {west east} ? "Metal3" : "Metal2"}] $position]
        switch $edge {
            west  { set layer Metal3; set size {1.0 0.3}; set location [list 0 $position] }
            east  { set layer Metal3; set size {1.0 0.3}; set location [list [expr {[$die xMax] / double($dbu)}] $position] }
            south { set layer Metal2; set size {0.3 1.0}; set location [list $position 0] }
            north { set layer Metal2; set size {0.3 1.0}; set location [list $position [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Span of a macro in um
proc span {short side} {
    set box [[sgm_macro $short] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$box $side] / double($dbu)}]
}

# Cameras on the west edge, centred on their sandwich channels
set pitch 3.36
set left_camera [ports cam_l_tdata* cam_l_tvalid cam_l_tuser cam_l_tlast cam_l_tready]
set north_channel [expr {([span u_lb_l2 yMax] + [span u_lb_l0 yMin]) / 2.0}]
edge_pins $left_camera west [expr {$north_channel - $pitch * ([llength $left_camera] - 1) / 2.0}] $pitch

set right_camera [ports cam_r_tdata* cam_r_tvalid cam_r_tuser cam_r_tlast cam_r_tready]
set south_channel [expr {([span u_lb_r0 yMax] + [span u_lb_r2 yMin]) / 2.0}]
edge_pins $right_camera west [expr {$south_channel - $pitch * ([llength $right_camera] - 1) / 2.0}] $pitch

# Clocks on the north edge, just west of the keep-out
edge_pins [ports clk_core clk_ctrl] north [expr {$keepout_x - 15.0}] 4.8

# Disparity on the east edge, 20 um below the keep-out
set disparity [ports disp_tdata* disp_tvalid disp_tuser disp_tlast disp_tready]
edge_pins $disparity east [expr {$keepout_y - 20.0}] -$pitch

# AXI4-Lite and the interrupt on the south edge, under column C
set axi_pitch 4.8
set axi [ports axil_aw* axil_w* axil_b* axil_ar* axil_r* irq]
set column_c [expr {([span u_td4 xMin] + [span u_td4 xMax]) / 2.0}]
set axi_start [expr {$column_c - $axi_pitch * ([llength $axi] - 1) / 2.0}]
set axi_end [expr {$axi_start + $axi_pitch * ([llength $axi] - 1)}]
edge_pins $axi south $axi_start $axi_pitch

# Resets and test controls on the south edge, west of the AXI4-Lite pins
edge_pins [ports rst_core_n rst_ctrl_n test_mode scan_en] south [expr {$axi_start - 40.0}] -$axi_pitch

# Scan pins at the foot of the chain's stripe, moved clear of the AXI4-Lite pins
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set stripe [expr {([$core xMax] - [$core xMin]) / double($dbu) / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * $stripe}]
    if {$x > $axi_start - 70.0 && $x < $axi_end + 20.0} {
        set x [expr {$chain < 7 ? $axi_start - 70.0 - 20.0 * (6 - $chain) : $axi_end + 20.0}]
    }
    edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $x $axi_pitch
}

# Check that every port has a place
set open {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend open [$bterm getName]
    }
}
if {[llength $open]} {
    error "Pins: no place for [join $open {, }]"
}
puts "Pins: placed [llength [$block getBTerms]] ports"
