# Utilization without the keep-out

set root [file dirname [file dirname [file normalize [info script]]]]
set odb [file join $root build flow results ihp-sg13g2 sgm_engine closure 6_final.odb]
if {[info exists ::env(UTIL_ODB)] && $::env(UTIL_ODB) ne ""} {
    set odb $::env(UTIL_ODB)
}
set target 54.0
set band 5.0
set keepout 350.0

proc finish {verdict} {
    puts "utilization $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the database
puts "utilization: reading $odb"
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

# Sum standard cells, macros and physical-only cells
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the core area
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set free_area [expr {$core_area - $keepout * $keepout}]
if {$cell_area <= 0.0 || $macros == 0 || $free_area <= 0.0} {
    finish [format "FAIL nothing to measure (cells %.1f um2, %d macros, core %.1f um2)" $cell_area $macros $core_area]
}

# Report the figure as counted in the specification and the stock one
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set stock [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]
puts [format "utilization: standard cells %.1f um2, with %.1f um2 of fill, decap and tap cells left out" $cell_area $physical_area]
puts [format "utilization: %d macros %.1f um2" $macros $macro_area]
puts [format "utilization: core %.2f x %.2f um = %.1f um2, less the %.0f x %.0f um keep-out = %.1f um2" \
    $core_width $core_height $core_area $keepout $keepout $free_area]
puts [format "utilization: %.2f%% of the core less the keep-out, target %.0f%%" $utilization $target]
puts [format "utilization: stock figure %.2f%% (every instance, fill included, over the whole core)" $stock]

# Judge against the band around the target
puts [format "utilization: pass band %.0f%% to %.0f%% (target within %.0f points)" \
    [expr {$target - $band}] [expr {$target + $band}] $band]
if {abs($utilization - $target) > $band} {
    finish [format "FAIL %.2f%% is more than %.0f points from %.0f%%" $utilization $band $target]
}
finish PASS
