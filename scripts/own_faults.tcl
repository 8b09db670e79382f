# Damaged databases for the sign-off scripts

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Measure the cells and the core less the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set free_area [expr {([$core dx] / $dbu) * ([$core dy] / $dbu) - 350.0 * 350.0}]

# Choose the cells to add
switch $::env(FAULT_KIND) {
    hold {
        # Use delay cells under the names that hold repair gives inside a
        # unit, so that a count of top-level names alone misses them
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set wanted [expr {0.15 * $cell_area}]
        set prefix u_cost/hold
        set first 900000
    }
    area {
        # Use large buffers under names of their own
        set master [[ord::get_db] findMaster sg13g2_buf_16]
        set wanted [expr {0.12 * $free_area}]
        set prefix extra_area_
        set first 0
    }
    default {
        error "own_faults: unknown FAULT_KIND $::env(FAULT_KIND)"
    }
}

# Add unconnected cells at the core origin
set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
set count [expr {int(ceil($wanted / $area))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master "${prefix}[expr {$first + $index}]"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts [format "own_faults: added %d %s cells, %.0f um2, named from %s%d" $count [$master getName] \
    [expr {$count * $area}] $prefix $first]
write_db $::env(FAULT_OUT)
