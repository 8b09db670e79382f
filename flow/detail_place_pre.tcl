# Before detailed placement

# Drop the half-density strips, because the detailed placer treats every
# blockage as hard and would empty them. Global placement has already
# spread the cells there.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Room: released $removed half-density strips"
