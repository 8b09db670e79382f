# Nets routed on stale guides

# An ECO pass can leave a net that repair split with the guides of its old
# route, which miss the new pins. Detailed routing then finds its way off
# the guides, across column C on Metal5, and shorts the SRAMs' straps (52
# shorts on one net in run 23's first closure pass). Such nets lose their
# guides and wires here and are routed again as new nets.
read_db $::env(ECO_ODB)
source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]

# Find the nets with a pin over 20 um from every guide. Legalization moves
# pins off their guides by a few um, which detailed routing bridges. Port
# nets keep their wires, because incremental global routing gives a port
# net without guides none.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set stale {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $boxes]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set covered 0
        foreach box $boxes {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
                && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend stale [$net getName]
            break
        }
    }
}
puts "Guides: [llength $stale] nets with a pin over 20 um off their guides"
foreach name $stale {
    set net [$block findNet $name]
    puts "Guides: $name, [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports, [llength [$net getGuides]] guides"
}

# Route them again as new nets
if {[llength $stale]} {
    foreach name $stale {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }
    global_route -start_incremental
    eco_reconnect $stale
    set routed [eco_unroute_all $stale]
    global_route -end_incremental
    eco_route $routed [list -output_drc $::env(ECO_REPORTS)/stale_guides_route_drc.rpt -verbose 0]
    foreach name $stale {
        puts "Guides: routed $name again"
    }
}

# Repair antennas on the new wires, and route the nets that gain a diode
proc diode_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
# Diodes need rows free of fill, which goes back after them
set filled 1
for {set round 1} {$round <= 3 && [llength $stale] && [check_antennas]} {incr round} {
    if {$filled} {
        remove_fillers
        set filled 0
    }
    set before [diode_names]
    global_route -start_incremental
    repair_antennas
    set nets {}
    foreach name [diode_names] {
        if {$name ni $before} {
            lappend nets [[[$block findInst $name] findITerm A] getNet]
        }
    }
    set nets [lsort -unique [lmap net $nets {$net getName}]]
    puts "Guides: antenna round $round put diodes on [llength $nets] nets"
    set unrouted [eco_unroute_all $nets]
    global_route -end_incremental
    eco_route $unrouted [list -output_drc $::env(ECO_REPORTS)/stale_guides_route_drc.rpt -verbose 0]
}
if {!$filled} {
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement
}

write_db $::env(ECO_OUT_ODB)
