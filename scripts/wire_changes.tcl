# Nets of the base whose routed wires the ECO changed
#
# Reads the base and ECO databases (WIRES_BASE, WIRES_ECO) and compares each
# signal net of the base by every entry of its wire (opcode and data). It
# prints a count of the changed nets, of those that the ECO's passes list as
# routed again
# (WIRES_REROUTED, the passes' *_rerouted.txt files), and each changed net
# of a clock: a net of signal type CLOCK, a tree net (clknet*, clock_delay*)
# or one that reaches a clock pin. It is a report and judges nothing.

proc net_table {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set table [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"
            || [string match clknet* [$net getName]] || [string match clock_delay* [$net getName]]}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set table [$net getName] [list 0 0 $clock {}]
        } else {
            set entries {}
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend entries [$wire getOpcode $i] [$wire getData $i]
            }
            dict set table [$net getName] [list [$wire length] [$wire count] $clock [join $entries ,]]
        }
    }
    return $table
}

set base [net_table $::env(WIRES_BASE)]
set eco [net_table $::env(WIRES_ECO)]
set listed [dict create]
foreach path $::env(WIRES_REROUTED) {
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] ne ""} {
            dict set listed [string trim $line] 1
        }
    }
    close $stream
}

set changed 0
set unlisted 0
set clocks {}
dict for {name figures} $base {
    if {![dict exists $eco $name]} {
        continue
    }
    if {[lindex [dict get $eco $name] 3] eq [lindex $figures 3]} {
        continue
    }
    incr changed
    if {![dict exists $listed $name]} {
        incr unlisted
    }
    if {[lindex $figures 2]} {
        lappend clocks "$name ([lindex $figures 0] to [lindex [dict get $eco $name] 0] wire entries)"
    }
}
puts "wire-changes: [dict size $base] signal nets in the base, $changed with changed wires,\
$unlisted of them not listed as routed again by a pass"
puts "wire-changes: [llength $clocks] clock nets with changed wires"
foreach line $clocks {
    puts "wire-changes:   $line"
}
