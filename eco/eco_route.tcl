# Incremental routing for the B-stepping ECO: the base's procedures of
# flow/eco_route.tcl, which the closure ECO uses as they are, with
# eco_reconnect replaced so that every touched net gets a new global route,
# and eco_route wrapped so that it also routes again the nets that the
# router left with violations, and fails if any remain.
source flow/eco_route.tcl

# Build every net given again under the same name, with the same pins and
# ports, so that incremental global routing routes it from its pins. The
# base's eco_reconnect joins a net that has a guide to its first pin again,
# and keeps its guide where the net's pins stay in place: in run 14 the
# nets whose loads the ECO's repeaters had taken over (u_path_td/net26651
# and net26652, among others) kept the base's guides to their old loads,
# 220 um past the repeater that they drive now. The detailed router left
# those guides to reach the repeater, ran upright on Metal5 over two SRAMs
# and left 25 shorts to the SRAMs' supply straps. Built again, the same nets
# got guides round the SRAM column, to the repeater's pin.
proc eco_reconnect {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set type [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
        }
        foreach bterm $bterms {
            $bterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
            $iterm connect $net
        }
        foreach bterm $bterms {
            $bterm connect $net
        }
    }
    puts "ECO: [llength $names] nets built again for global routing"
}

# Signal nets named in the router's violation report, and the number of
# violations in it. A missing report is an error, not a clean route.
proc eco_route_violations {report} {
    if {![file exists $report]} {
        error "ECO: the router wrote no violation report ($report)"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set count [regexp -all -line {^violation type:} $text]
    set nets {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    }
    return [list $count [lsort -unique $nets]]
}

# Route every unrouted net and keep every other wire, by the base's
# eco_route, which also routes again the nets that the router stops on.
# Where the router ends with violations on signal nets (run 14's first ECO
# pass left 25 Metal5 shorts to the SRAM straps on two of its nets, and
# only open nets were counted then), those nets lose their wires, get new
# global routes and are routed again, up to 20 times, and the step fails if
# violations remain.
# Returns the nets routed, those given included.
rename eco_route eco_route_base
proc eco_route {routed route_args} {
    if {![llength $routed] && ![eco_open_nets]} {
        puts "ECO: no net to route"
        return {}
    }
    set report [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        file delete -force $report
        set routed [eco_route_base $routed $route_args]
        lassign [eco_route_violations $report] count named
        if {!$count} {
            return $routed
        }
        if {![llength $named]} {
            error "ECO: detailed routing left $count violations on no signal net ($report)"
        }
        puts "ECO: routing attempt $attempt left $count violations on [llength $named] nets, routing those again"
        global_route -start_incremental
        eco_reconnect $named
        foreach name $named {
            lappend routed [eco_unroute $name]
        }
        global_route -end_incremental
    }
    error "ECO: detailed routing still leaves violations after 20 attempts"
}
