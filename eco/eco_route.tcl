# Incremental routing for the B-stepping ECO: the base's procedures of
# flow/eco_route.tcl, which the closure ECO uses as they are, with eco_route
# wrapped so that it also routes again the nets that the router left with
# violations, and fails if any remain.
source flow/eco_route.tcl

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
# only open nets were counted then), those nets lose their wires and are
# routed again, up to 20 times, and the step fails if violations remain.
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
        foreach name $named {
            lappend routed [eco_unroute $name]
        }
    }
    error "ECO: detailed routing still leaves violations after 20 attempts"
}
