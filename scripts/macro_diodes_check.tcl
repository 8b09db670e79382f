# SRAM antenna diodes

set root [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(DIODE_ODB)

proc finish {verdict} {
    puts "macro-diodes $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the database
puts "macro-diodes: reading $odb"
if {![file readable $odb]} {
    finish "FAIL cannot read $odb"
}
if {[catch {read_db $odb} message]} {
    finish "FAIL read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    finish "FAIL no block in $odb"
}

# Count the SRAMs, which every layout of this block holds
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
if {$macros != 16} {
    finish "FAIL $macros SRAMs in $odb, where the block has 16"
}

# Find the pins without a diode beside them
source [file join $root flow macro_diodes.tcl]
lassign [macro_diodes check check] added missing
if {[llength $missing]} {
    finish "FAIL [llength $missing] SRAM pins or SRAM-driven gates without a diode within 30 um"
}
finish PASS
