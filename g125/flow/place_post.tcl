# After global placement

# Release the address seeds for legalization and repair
foreach inst $::place_seeds {
    $inst setPlacementStatus PLACED
}
puts "Seeds: [llength $::place_seeds] address registers released"

source [file join [file dirname [info script]] ../../flow/global_place_post.tcl]
