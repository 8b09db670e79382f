# repair_timing on the estimate from placement, for a routed database

# The ECOs read a routed database, estimate every net from placement and
# then read the extracted parasitics, so that repair estimates from
# placement each net that it changes. OpenROAD's repair_timing switches the
# parasitics source to detailed routing whenever every net of the block is
# routed (design_is_routed), and its rebuffering then asks the global
# router for each net's pin grid positions. A session that read a routed
# database has no global routes, and OpenROAD 26Q2 stops with signal 11 in
# grt::GlobalRouter::getPinGridPositions. A pass meets this when nothing
# before its repair adds a net, so design_is_routed answers no while
# repair runs, and the line written before it says whether the block was
# fully routed.
proc repair_timing_on_estimate {pass args} {
    set routed [design_is_routed]
    puts "ECO: $pass every net routed before repair: [expr {$routed ? {yes} : {no}}], repair estimates changed nets from placement"
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    set failed [catch {repair_timing {*}$args} message options]
    rename ::design_is_routed ""
    rename ::eco_design_is_routed ::design_is_routed
    if {$failed} {
        return -options $options $message
    }
}
