# After detailed placement

# Repair setup on the legal placement, then legalize the new cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Join repair buffers to the supplies, then stop the run on any cell or
# macro that the grid does not reach, now that every cell sits on a row.
global_connect
set failures {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}
if {[llength $failures]} {
    error "supply check after detailed placement failed: [join $failures {; }]"
}
puts "Gate: every cell and macro reaches VDD and VSS"
