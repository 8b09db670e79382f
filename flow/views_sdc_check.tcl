# Hand-off SDC check

lassign $argv sdc netlist
set clocks {clk_core clk_ctrl}
set name [file tail $sdc]
set problems {}

# Collect the block's ports from the netlist
puts "views_sdc_check: $name against [file tail $netlist]"
set file [open $netlist]
set state before
set listed {}
set directions [dict create]
while {$state ne "done" && [gets $file line] >= 0} {
    set line [string trim $line]
    switch $state {
        before {
            if {[regexp {^module sgm_engine\s*\((.*)$} $line -> rest]} {
                set line $rest
                set state list
            } else {
                continue
            }
        }
        declarations {
            if {$line eq ""} {
                continue
            }
            if {![regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction high low port]} {
                set state done
                continue
            }
            if {$high eq ""} {
                dict set directions $port $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set directions "$port\[$bit\]" $direction
            }
            continue
        }
    }
    if {$state eq "list"} {
        if {[regexp {^(.*)\);$} $line -> line]} {
            set state declarations
        }
        foreach port [split $line ,] {
            if {[string trim $port] ne ""} {
                lappend listed [string trim $port]
            }
        }
    }
}
close $file
if {![llength $listed]} {
    puts "views_sdc_check: FAIL no sgm_engine port list in $netlist"
    exit 1
}
set declared [lsort -unique [lmap port [dict keys $directions] {regsub {\[\d+\]$} $port ""}]]
if {[lsort $listed] ne $declared} {
    puts "views_sdc_check: FAIL the sgm_engine port list and declarations differ in $netlist"
    exit 1
}
puts "views_sdc_check: [dict size $directions] port bits in [llength $listed] ports"

# Join continued lines, then look for anything the chip cannot read alone
set file [open $sdc]
set commands [split [string map [list "\\\n" ""] [read $file]] \n]
close $file
set number 0
foreach command $commands {
    incr number
    if {[regexp {^\s*(source|proc|namespace|package)\s} $command -> word]} {
        lappend problems "command $number uses $word"
    }
    if {[regexp {(^|[\s\{\[\"])/opt(/|\s|\}|$)} $command]} {
        lappend problems "command $number names a path under /opt"
    }
    if {[string match #* [string trim $command]]} {
        continue
    }
    regsub -all {\{[^\{\}]*\}} $command "" bare
    if {[string first \$ $bare] >= 0} {
        lappend problems "command $number reads a Tcl variable"
    }
    foreach {match word} [regexp -all -inline {\[([^\s\]]+)} $bare] {
        if {$word ni {get_ports get_pins get_clocks get_cells get_nets list current_design all_inputs all_outputs all_clocks}} {
            lappend problems "command $number calls $word"
        }
    }
}

# Check the clocks
set clock_ports {}
foreach command $commands {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $command -> clock port]} {
        dict set clock_ports $clock $port
    } elseif {[string match create_clock* $command]} {
        lappend problems "cannot read '$command'"
    }
}
foreach clock $clocks {
    if {![dict exists $clock_ports $clock]} {
        lappend problems "no create_clock for $clock"
    }
}

# Collect max and min, rise and fall, of every port delay
set covered [dict create]
foreach command $commands {
    if {![regexp {^set_(input|output)_delay } $command]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay -?[0-9.]+ (.*)\[get_ports \{([^\}]+)\}\]$} $command -> kind options ports]} {
        lappend problems "cannot read '$command'"
        continue
    }
    set clock ""
    regexp {\-clock \[get_clocks \{([^\}]+)\}\] } $options -> clock
    regsub {\-clock \[get_clocks \{[^\}]+\}\] } $options "" options
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\] } $options "" options
    set sides {max min}
    set edges {rise fall}
    foreach option $options {
        switch -- $option {
            -max - -min { set sides [string range $option 1 end] }
            -rise - -fall { set edges [string range $option 1 end] }
            -add_delay - -clock_fall {}
            default { lappend problems "unknown option $option in '$command'" }
        }
    }
    if {![dict exists $clock_ports $clock]} {
        lappend problems "delay on a clock that is not created in '$command'"
        continue
    }
    foreach port $ports {
        foreach side $sides {
            foreach edge $edges {
                dict set covered $port $kind $side $edge 1
            }
        }
    }
}

# Compare with the ports
set counts {input 0 output 0}
dict for {port direction} $directions {
    if {$port in [dict values $clock_ports]} {
        continue
    }
    if {$direction eq "inout"} {
        lappend problems "$port is bidirectional"
        continue
    }
    set missing {}
    foreach side {max min} {
        foreach edge {rise fall} {
            if {![dict exists $covered $port $direction $side $edge]} {
                lappend missing "$side $edge"
            }
        }
    }
    if {[llength $missing] == 4} {
        lappend problems "$port has no $direction delay"
    } elseif {[llength $missing]} {
        lappend problems "$port lacks the $direction delay for [join $missing {, }]"
    }
    dict incr counts $direction
}
dict for {port sides} $covered {
    if {![dict exists $directions $port]} {
        lappend problems "$port is not a port of the netlist"
    }
}

# Report
foreach problem [lrange $problems 0 19] {
    puts "views_sdc_check: $name $problem"
}
if {[llength $problems] > 20} {
    puts "views_sdc_check: $name and [expr {[llength $problems] - 20}] more"
}
if {[llength $problems]} {
    puts "views_sdc_check: FAIL $name, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
    exit 1
}
puts "views_sdc_check: PASS $name, clocks [join $clocks {, }], [dict get $counts input] inputs and\
    [dict get $counts output] outputs delayed at max and min, [llength $commands] commands"
