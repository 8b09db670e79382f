# Antenna diodes at the SRAMs

# Add them after repair, so that no buffer comes between a diode and its
# pin. Legalization can push a diode out of reach where the rows are full,
# so each round adds one more for the pins left without.
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
for {set round 1} {$round <= 3} {incr round} {
    lassign [macro_diodes grt$round add] added
    if {!$added} {
        break
    }
    global_connect
    detailed_placement
}
global_route -end_incremental
check_placement

# List any pin still without a diode within reach
lassign [macro_diodes grt check] added missing
if {[llength $missing]} {
    puts "Diodes: [llength $missing] pins were left without a diode within 30 um after legalization"
}
