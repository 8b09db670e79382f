# Room for the hold and transition ECO

# Hold placement density to 50% in a 20 um strip along each SRAM's pin edge
# and a 25 um strip inside each group of signal pins, so that the later ECO
# finds space for delay buffers beside the SRAM inputs and port registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density 50.0

# Partial blockage over a box in database units
proc room {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $::place_room_density
}
set ::place_room_density $density

# Strips below R0 and above MX macros, outside the 4 um row halo
set depth [expr {round(20.0 * $dbu)}]
set halo [expr {round(4.0 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        room [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]
    } else {
        room [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]
    }
    incr strips
}

# Strips inside the die edge along each run of signal pins
set core [$block getCoreArea]
set depth [expr {round(25.0 * $dbu)}]
set join [expr {round(30.0 * $dbu)}]
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk_core clk_ctrl} || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$core xMin]} {
        dict lappend edges west $y
    } elseif {$x >= [$core xMax]} {
        dict lappend edges east $y
    } elseif {$y <= [$core yMin]} {
        dict lappend edges south $x
    } else {
        dict lappend edges north $x
    }
}
dict for {edge positions} $edges {
    set positions [lsort -integer $positions]
    set start [lindex $positions 0]
    set previous $start
    foreach position [concat [lrange $positions 1 end] [list [expr {[lindex $positions end] + 2 * $join}]]] {
        if {$position - $previous <= $join} {
            set previous $position
            continue
        }
        set low [expr {$start - $join / 3}]
        set high [expr {$previous + $join / 3}]
        switch $edge {
            west  { room [$core xMin] $low [expr {[$core xMin] + $depth}] $high }
            east  { room [expr {[$core xMax] - $depth}] $low [$core xMax] $high }
            south { room $low [$core yMin] $high [expr {[$core yMin] + $depth}] }
            north { room $low [expr {[$core yMax] - $depth}] $high [$core yMax] }
        }
        incr strips
        set start $position
        set previous $position
    }
}
puts "Room: $strips strips at [format %.0f $density]% density"
