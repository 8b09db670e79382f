# After detailed placement

# Break wires over 400 um with repeaters, so that routed detours stay
# under the 0.75 ns transition limit
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 20
detailed_placement

source [file join [file dirname [info script]] ../../flow/detail_place_post.tcl]
