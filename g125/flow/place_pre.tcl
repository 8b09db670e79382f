# Before global placement

source [file join [file dirname [info script]] ../../flow/place_room.tcl]
source [file join [file dirname [info script]] place_seeds.tcl]

# Keep cells out of the strip east of column C between its lower pin
# channel and the keep-out. The channel above column C's upper macros ends
# at the keep-out, so cells there reach it only through the 30 um between
# column C and the keep-out, which the clock roots use too. In run 18,
# u_path_td logic placed in that strip sent its nets round the column,
# 1.2 to 1.7 ns of routed slew, and the clk_ctrl root net detoured to
# 2.9 ns.
set block [ord::get_db_block]
set column_right 0
set lower_channel_top 0
foreach inst [$block getInsts] {
    if {[string match u_path_td/u_td* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set column_right [expr {max($column_right, [$box xMax])}]
        if {[string match u_path_td/u_td2/* [$inst getName]]} {
            set lower_channel_top [$box yMin]
        }
    }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set keepout_bottom [expr {[$core yMax] - round(350.0 * $dbu)}]
if {!$column_right || !$lower_channel_top} {
    error "Strip: column C not found"
}
odb::dbBlockage_create $block $column_right $lower_channel_top [$core xMax] $keepout_bottom
puts [format "Strip: no cells east of column C from %.2f to %.2f um" \
    [expr {$lower_channel_top / double($dbu)}] [expr {$keepout_bottom / double($dbu)}]]
