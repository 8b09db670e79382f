# Damaged databases for the ECO figures

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set kind $::env(FAULT_KIND)
puts "eco-faults: $kind on a copy of $::env(FAULT_ODB)"

# First cell whose master matches, on a clock net or not as asked
proc first_cell {pattern clock} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set on_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock == $clock} {
            return $inst
        }
    }
    error "eco-faults: no cell matches $pattern"
}

# Add unconnected cells at the core origin
proc add_cells {master_name prefix first count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    for {set index $first} {$index < $first + $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${prefix}$index"]
        $inst setLocation [$core xMin] [$core yMin]
        $inst setPlacementStatus PLACED
    }
    puts "eco-faults: added $count $master_name named from ${prefix}$first"
}

# Count the cells and the standard-cell area as the figures do
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        continue
    }
    incr cell_count
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

switch $kind {
    added {
        # Buffers of 4% of the cells
        add_cells sg13g2_buf_1 eco_fault_buffer_ 0 [expr {int(ceil(0.04 * $cell_count))}]
    }
    diode {
        # One antenna diode
        add_cells sg13g2_antennanp eco_fault_diode_ 0 1
    }
    removed {
        # Remove one data buffer
        set inst [first_cell {^sg13g2_buf_\d+$} 0]
        puts "eco-faults: removed [$inst getName]"
        odb::dbInst_destroy $inst
    }
    resized {
        # Turn a NAND gate into a NOR gate of the same size
        set inst [first_cell {^sg13g2_nand2_1$} 0]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
        puts "eco-faults: [$inst getName] is now sg13g2_nor2_1"
    }
    moved {
        # Move one data cell 6 um to the right
        set inst [first_cell {^sg13g2_(nand|nor|and|or)\d_1$} 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 6 * $dbu}] $y
        puts "eco-faults: moved [$inst getName] by 6 um"
    }
    frozen-flop {
        # Move one register by a site
        set inst [first_cell {^sg13g2_s?df} 1]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 480}] $y
        puts "eco-faults: moved the register [$inst getName] by 0.48 um"
    }
    frozen-clock {
        # Give one clock buffer the next size
        set inst [first_cell {^sg13g2_buf_8$} 1]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        puts "eco-faults: the clock buffer [$inst getName] is now sg13g2_buf_16"
    }
    hold-share {
        # Delay cells under the names that hold repair gives, over 12% of the area
        set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        add_cells sg13g2_dlygate4sd3_1 hold 900000 [expr {int(ceil(0.12 * $cell_area / $area))}]
    }
    default {
        error "eco-faults: unknown FAULT_KIND $kind"
    }
}
write_db $::env(FAULT_OUT)
