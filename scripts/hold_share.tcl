# Hold buffer share

set root [file dirname [file dirname [file normalize [info script]]]]
set odb [file join $root build flow results ihp-sg13g2 sgm_engine closure 6_final.odb]
if {[info exists ::env(HOLD_ODB)] && $::env(HOLD_ODB) ne ""} {
    set odb $::env(HOLD_ODB)
}

proc finish {verdict} {
    puts "hold-share $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Take the limit, 10% unless HOLD_LIMIT is set
set limit 10.0
if {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne ""} {
    set limit $::env(HOLD_LIMIT)
}
if {![string is double -strict $limit]} {
    finish "FAIL HOLD_LIMIT '$limit' is not a number"
}

# Read the database
puts "hold-share: reading $odb"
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum hold buffers and standard cells
# Fill, decap and tap cells hold no logic and grow with the free area, so
# they are left out of the total. Antenna diodes and ties are counted.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set skipped 0
set macros 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        incr skipped
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}
puts [format "hold-share: %d standard cells, %.1f um2 (%d macros and %d fill, decap and tap cells left out)" \
    $cell_count $cell_area $macros $skipped]
if {$cell_count == 0 || $cell_area <= 0.0} {
    finish "FAIL no standard cells in $odb"
}

# Report the share against the limit
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold-share: %d hold buffers (instances named hold<N>, at any module path), %.1f um2" $hold_count $hold_area]
dict for {name count} $hold_masters {
    puts "hold-share:   $name $count"
}
if {$hold_count == 0} {
    puts "hold-share: no hold buffers found (a database from before the clock tree has none)"
}
puts [format "hold-share: share %.2f%% of standard-cell area, limit %.1f%%" $share $limit]
if {$share > $limit} {
    finish [format "FAIL share %.2f%% is above %.1f%%" $share $limit]
}
finish PASS
