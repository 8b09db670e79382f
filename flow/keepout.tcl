# PLL keep-out

# Block the 350 x 350 um north-east corner of the die for cells and for
# metal on every routing layer. Its rows are removed after macro placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {round(350.0 * $dbu)}]
set x1 [expr {[$die xMax] - $size}]
set y1 [expr {[$die yMax] - $size}]
set x2 [$die xMax]
set y2 [$die yMax]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
}
puts "Keep-out: ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) to ([expr {$x2 / double($dbu)}], [expr {$y2 / double($dbu)}])"
