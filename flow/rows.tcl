# Placement rows

# Cut rows around the macros with a 4 um halo to keep pin access free
cut_rows -halo_width_x 4 -halo_width_y 4

# Trim rows where they enter the PLL keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round(350.0 * $dbu)}]
set keepout_y [expr {[$die yMax] - round(350.0 * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
    incr trimmed
}
puts "Rows: trimmed $trimmed rows at the keep-out"
