# Macro placement

source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# Sizes of the kit SRAMs
set bank_master [[sgm_macro u_lb_l0] getMaster]
set width [expr {[$bank_master getWidth] / double($dbu)}]
set height [expr {[$bank_master getHeight] / double($dbu)}]
set offset_width [expr {[[[sgm_macro u_ofs] getMaster] getWidth] / double($dbu)}]

# Tiers and channels
# A pin channel is 140 um. Macros whose logic lies elsewhere stand back to
# back, one row apart, so that their outlines never touch.
set channel 140.0
set back 3.78

# Columns
# A1 is flush with the west edge and A2 follows after an 80 um gap. Column C
# ends 20 um west of the keep-out, and the gap between A2 and C takes the rest
# of the width, which must hold at least 205 um of north-south routing.
set site 0.48
set column_a1 $left
set column_a2 [expr {$column_a1 + $width + 80.0}]
set column_c [expr {floor(($right - 350.0 - 20.0 - $width) / $site) * $site}]
set gap [expr {$column_c - $column_a2 - $width}]
puts "Macros: columns A1 [format %.2f $column_a1], A2 [format %.2f $column_a2], C [format %.2f $column_c], A2-C gap [format %.2f $gap] um"
if {$gap < 205.0} {
    error "the gap between columns A2 and C is [format %.2f $gap] um, below the 205 um it must carry"
}

# Place one macro at its lower-left corner and fix it
proc place {short x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [sgm_macro $short]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macros: %-8s %-2s at (%.2f, %.2f) to (%.2f, %.2f)" $short $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# North-west sandwich and the left census under it
place u_lb_l0 $column_a1 [expr {$top - $height}] R0
place u_lb_l1 $column_a2 [expr {$top - $height}] R0
place u_lb_l2 $column_a1 [expr {$top - 2 * $height - $channel}] MX
place u_lb_l3 $column_a2 [expr {$top - 2 * $height - $channel}] MX
place u_cen_l $column_a1 [expr {$top - 3 * $height - $channel - $back}] R0

# South-west sandwich and the right census over it
place u_lb_r0 $column_a1 $bottom MX
place u_lb_r1 $column_a2 $bottom MX
place u_lb_r2 $column_a1 [expr {$bottom + $height + $channel}] R0
place u_lb_r3 $column_a2 [expr {$bottom + $height + $channel}] R0
place u_cen_r $column_a1 [expr {$bottom + 2 * $height + $channel + $back}] MX

# Offset table at mid-height in column A2, on the site grid
set offset_x [expr {$column_a2 + floor(($width - $offset_width) / 2.0 / $site) * $site}]
set offset_y [expr {floor(($bottom + $top - $height) / 2.0 / 0.005) * 0.005}]
place u_ofs $offset_x $offset_y R0

# Column C, top-down memories with a third channel under u_td4
place u_td0 $column_c [expr {$top - $height}] R0
place u_td1 $column_c [expr {$top - 2 * $height - $channel}] MX
place u_td2 $column_c [expr {$top - 3 * $height - $channel - $back}] R0
place u_td3 $column_c [expr {$top - 4 * $height - 2 * $channel - $back}] MX
place u_td4 $column_c [expr {$top - 5 * $height - 2 * $channel - 2 * $back}] R0

# Check that every macro is fixed, so that the macro placer finds nothing to do
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
