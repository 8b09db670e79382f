# Damaged floorplan for the check

# Move u_td0 into the PLL keep-out in a copy of the placed database, so that
# check_floorplan.tcl can be seen to fail.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_td0([./]|$)} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$die xMax] - ([$box xMax] - [$box xMin]) - 10000}] [$box yMin]
        puts "check_floorplan_fault: moved [$inst getName] into the keep-out"
    }
}
write_db $::env(FAULT_ODB)
