# Damaged floorplan and constraints for the check

# Move u_td0 into the PLL keep-out in a copy of the placed database, so that
# check_floorplan.tcl can be seen to fail.
if {[info exists ::env(FAULT_ODB)]} {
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
}

# Copy the constraints with FAULT_SDC_COMMAND added to the end of the mode
# file FAULT_SDC_MODE. The copied mode files source the copied common file,
# so that the copy stands on its own.
if {[info exists ::env(FAULT_SDC_DIR)]} {
    set target $::env(FAULT_SDC_DIR)
    set original [file normalize [file join [file dirname [info script]] .. constraints]]
    file mkdir $target
    set damaged 0
    foreach path [glob -directory $original *.sdc] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        regsub -all -line {^source constraints/} $text "source [file normalize $target]/" text
        if {[file tail $path] eq $::env(FAULT_SDC_MODE)} {
            append text "\n# Damage for the gate\n$::env(FAULT_SDC_COMMAND)\n"
            set damaged 1
        }
        set handle [open [file join $target [file tail $path]] w]
        puts -nonewline $handle $text
        close $handle
    }
    if {!$damaged} {
        puts "check_floorplan_fault: no mode file $::env(FAULT_SDC_MODE) in $original"
        exit 1
    }
    puts "check_floorplan_fault: $::env(FAULT_SDC_MODE) in $target ends with '$::env(FAULT_SDC_COMMAND)'"
}
