# Incremental routing for ECOs on a routed database

# Remove the wire of one net, by its name in the database or as the router
# prints it
proc eco_unroute {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\[ [ \\] ] \\/ /} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: the router named $name, which is not a net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    return [$net getName]
}

# Nets whose wire has a pin extension. The router cannot read some of these
# back (DRT-1010, a non-orthogonal wire: it joins the extended pin point to
# the next jog at an off-grid SRAM pin), and names only about a hundred in
# each attempt, so all of them are routed again.
proc eco_unreadable_nets {} {
    set names {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $decoder begin $wire
        for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Signal nets with two or more pins and no wire
proc eco_open_nets {} {
    set open 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open
        }
    }
    return $open
}

# Remove the wires of the nets given and of the unreadable ones. Call it
# ahead of global_route -end_incremental, so that the guides are written for
# the unrouted nets; removed after it, 6,184 of 6,227 nets in run 12 came
# out of the router unconnected (DRT-0206). Returns the nets unrouted.
proc eco_unroute_all {names} {
    set routed {}
    foreach name $names {
        lappend routed [eco_unroute $name]
    }
    if {![llength $routed] && ![eco_open_nets]} {
        return {}
    }
    set unreadable [eco_unreadable_nets]
    puts "ECO: routing [llength $routed] nets again, and [llength $unreadable] with pin extensions"
    foreach name $unreadable {
        lappend routed [eco_unroute $name]
    }
    return [lsort -unique $routed]
}

# Route every unrouted net and keep every other wire. Where the router stops
# on nets that it names, those lose their wires and are routed again, up to
# 20 times. Returns the nets routed, those given included.
proc eco_route {routed route_args} {
    if {![llength $routed] && ![eco_open_nets]} {
        puts "ECO: no net to route"
        return {}
    }
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return [lsort -unique $routed]
        }
        set named {}
        foreach {line name} [regexp -all -inline -line {(?:\[ERROR DRT-\d+\].* on net|checkConnectivity break, net) (\S+)$} $text] {
            lappend named $name
        }
        if {![llength $named]} {
            error "ECO: detailed routing stopped without naming a net: $message"
        }
        set named [lsort -unique $named]
        puts "ECO: routing attempt $attempt stopped ($message) on [llength $named] nets, routing those again"
        foreach name $named {
            lappend routed [eco_unroute $name]
        }
    }
    error "ECO: detailed routing still stops after 20 attempts"
}

# Remove the wire of every signal net, clock nets included. Routing only
# the changed and unreadable nets left 6,184 of 6,227 of them unconnected in
# run 12 (DRT-0206), whether their wires went before or after
# global_route -end_incremental, while routing every net on the guides
# works. Returns the nets unrouted.
proc eco_unroute_every_net {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names [$net getName]
        }
    }
    puts "ECO: routing every signal net again, [llength $names] nets"
    return $names
}

# Both steps at once, for a caller that has ended incremental global routing
proc eco_detailed_route {names route_args} {
    return [eco_route [eco_unroute_all $names] $route_args]
}
