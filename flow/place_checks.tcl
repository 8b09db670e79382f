# Placement gate

# Stop the run on an unconstrained endpoint, an SDC name that matched
# nothing, a misplaced macro or an open supply pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Unconstrained endpoints
set listing $::env(REPORTS_DIR)/3_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set text [read [set file [open $listing]]]
close $file
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    lappend failures "$count unconstrained endpoints, listed in $listing"
}
puts "Gate: unconstrained endpoints checked"

# SDC names that matched nothing when the constraints were read
set log [file join $::env(LOG_DIR) 2_1_floorplan.log]
if {![file exists $log]} {
    lappend failures "no floorplan log at $log to check the SDC against"
} else {
    set unmatched [lsearch -all -inline -regexp [split [read [set file [open $log]]] "\n"] {WARNING STA-\d+\].*not found}]
    close $file
    if {[llength $unmatched]} {
        lappend failures "[llength $unmatched] SDC names matched nothing, first: [lindex $unmatched 0]"
    }
}
puts "Gate: SDC names checked"

# Macros inside the core, outside the keep-out, R0 or MX, and apart
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round(350.0 * $dbu)}]
set keepout_y [expr {[$die yMax] - round(350.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        lappend failures "macro $name enters the keep-out"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is [$inst getOrient], not R0 or MX"
    }
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro $name is off the 5 nm manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin]) && min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
puts "Gate: [llength $macros] macros checked"

# Supply pins on the grid nets
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} {
                puts "Gate: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    lappend failures "$open supply pins are open"
}
# Cells are not on rows yet, so only the grid and the macros are checked here
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}
puts "Gate: supply pins checked"

if {[llength $failures]} {
    foreach failure $failures {
        puts "Gate: FAIL $failure"
    }
    error "placement gate failed with [llength $failures] findings"
}
puts "Gate: PASS"
