# Incremental routing for ECOs on a routed database

# Remove the wire of one net, by name as the router prints it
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

# Route the nets given, keeping every other wire. The router cannot read
# back some of its own jogs to off-grid SRAM pins (DRT-1010, a
# non-orthogonal wire), so each net that it names in an error loses its
# wire and is routed again. The router names only part of them in each
# attempt, so it may take many. Returns the nets routed.
proc eco_detailed_route {names route_args} {
    if {![llength $names]} {
        puts "ECO: no net to route"
        return {}
    }
    set routed {}
    foreach name $names {
        lappend routed [eco_unroute $name]
    }
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return [lsort -unique $routed]
        }
        set named {}
        foreach {line name} [regexp -all -inline -line {\[ERROR DRT-\d+\].* on net (\S+)$} $text] {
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
