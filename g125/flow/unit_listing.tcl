# Unit listing

# Check the inputs
foreach name {UNIT_ODB UNIT_LISTING} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "unit_listing: set $name (UNIT_ODB: database to read, UNIT_LISTING: listing to write)"
    }
}
set odb $::env(UNIT_ODB)
set listing $::env(UNIT_LISTING)
if {![file isfile $odb]} {
    error "unit_listing: UNIT_ODB names no file: $odb"
}
if {![file isdirectory [file dirname $listing]]} {
    error "unit_listing: no directory for UNIT_LISTING: $listing"
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    error "unit_listing: $odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc unit_box {rect dbu} {
    format "%.3f %.3f %.3f %.3f" \
        [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
        [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]
}

# Fill, decap, tap and end-cap cells belong to no unit
proc unit_skipped {master} {
    if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        return 1
    }
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

set lines [list "# unit listing of $odb" "die [unit_box [$block getDieArea] $dbu]" "core [unit_box [$block getCoreArea] $dbu]"]
set unplaced {}
set skipped 0
array set per_unit {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[unit_skipped $master]} {
        incr skipped
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced $name
        continue
    }
    # The unit is the part before the first unescaped "/": CTS buffers such
    # as clkbuf_leaf_8_u_cost\/gclk carry an escaped one and stay top level
    if {![regexp {^((?:[^\\/]|\\.)+)/} $name -> unit]} {
        set unit -
    }
    if {[regexp {\s} $name]} {
        error "unit_listing: instance name with white space: '$name'"
    }
    lappend lines "inst $unit [unit_box [$inst getBBox] $dbu] [expr {[$master isBlock] ? 1 : 0}] $name"
    incr per_unit($unit)
}
if {[llength $unplaced]} {
    error "unit_listing: [llength $unplaced] instances of $odb are not placed, first [lindex $unplaced 0]; give a placed or routed database"
}
if {[array size per_unit] == 0} {
    error "unit_listing: $odb has no instances to list"
}

# Write beside the target and rename it, so that a failed run leaves no partial listing
set file [open $listing.part w]
puts $file [join $lines "\n"]
close $file
file rename -force $listing.part $listing

foreach unit [lsort [array names per_unit]] {
    puts [format "unit_listing: %-16s %7d" $unit $per_unit($unit)]
}
puts "unit_listing: wrote [expr {[llength $lines] - 3}] instances to $listing, $skipped fill and tap cells left out"
