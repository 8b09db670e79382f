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

# Make incremental global routing, started after the nets changed, route
# them. A net that it already knows is joined to its first pin again. A net
# that repair created has no guide, and incremental global routing ignores
# it (136 such nets were left open in run 13's first try), so it is built
# again under the same name, with the same pins.
proc eco_reconnect {names} {
    set block [ord::get_db_block]
    set rebuilt 0
    foreach name $names {
        set net [$block findNet $name]
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength [$net getGuides]] || [llength $bterms]} {
            if {[llength $iterms]} {
                set iterm [lindex $iterms 0]
                $iterm disconnect
                $iterm connect $net
            } else {
                set bterm [lindex $bterms 0]
                $bterm disconnect
                $bterm connect $net
            }
            continue
        }
        set type [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
            $iterm connect $net
        }
        incr rebuilt
    }
    puts "ECO: $rebuilt new nets built again for global routing"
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

# Remove the wires of the nets given. Call it ahead of
# global_route -end_incremental, so that the guides are written for the
# unrouted nets. Returns the nets unrouted.
proc eco_unroute_all {names} {
    set routed {}
    foreach name $names {
        lappend routed [eco_unroute $name]
    }
    puts "ECO: routing [llength $routed] nets again"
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
            set open [eco_open_nets]
            if {$open} {
                error "ECO: $open nets are left without a wire after detailed routing"
            }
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
