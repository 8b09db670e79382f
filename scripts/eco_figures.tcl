# ECO figures against the base

set root [file dirname [file dirname [file normalize [info script]]]]
set results [file join $root build flow results ihp-sg13g2 sgm_engine]
set base_odb [file join $results closure 6_final.odb]
set eco_odb [file join $results eco 6_final.odb]
set checks {added resized moved frozen hold-share}
foreach {variable name} {ECO_FIGURES_BASE base_odb ECO_FIGURES_ODB eco_odb ECO_FIGURES_CHECKS checks} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set $name $::env($variable)
    }
}

foreach check $checks {
    if {$check ni {added resized moved frozen hold-share}} {
        puts "eco-figures FAIL unknown check $check"
        exit 1
    }
}

# Limits of the B stepping ECO
set added_limit 3.0
set move_limit 5.0
set hold_limit 10.0

set failures {}
proc verdict {check passed text} {
    if {$passed} {
        puts "eco-figures: $check PASS $text"
    } else {
        puts "eco-figures: $check FAIL $text"
        lappend ::failures "$check: $text"
    }
}
proc stop {text} {
    puts "eco-figures FAIL $text"
    exit 1
}

# Read both databases
set blocks {}
foreach {label path} [list base $base_odb eco $eco_odb] {
    puts "eco-figures: reading the $label database $path"
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        stop "read_db $path: $message"
    }
    if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
        stop "no block in $path"
    }
    dict set blocks $label [[$db getChip] getBlock]
}
set dbu [expr {double([[dict get $blocks base] getDbUnitsPerMicron])}]

# Tell whether any pin of a cell is on a clock net
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Clock nets on a cell's pins, by pin
proc clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend pins [[$iterm getMTerm] getName]=[$net getName]
        }
    }
    return [lsort $pins]
}

# Fill, decap and tap cells hold no logic and are placed again by the ECO
proc physical {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}
}

# Tabulate each database's cells: master, place, orientation, area, and
# whether the cell belongs to the frozen set
foreach label {base eco} {
    set table [dict create]
    set total 0.0
    foreach inst [[dict get $blocks $label] getInsts] {
        set master [$inst getMaster]
        if {[physical $master]} {
            continue
        }
        set frozen [expr {[$master isBlock] || [$master isSequential] || [on_clock $inst]}]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {![$master isBlock]} {
            set total [expr {$total + $cell_area}]
        }
        dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            $cell_area $frozen [expr {$frozen ? [clock_pins $inst] : {}}]]
    }
    set cells($label) $table
    set standard_area($label) $total
    puts [format "eco-figures: %s has %d cells, %.1f um2 of standard cells" $label [dict size $table] $total]
}
set base_count [dict size $cells(base)]
if {$base_count == 0} {
    stop "the base database holds no cells"
}

# Compare the cells
set added {}
set removed {}
set resized {}
set moved {}
set largest 0.0
set largest_name ""
dict for {name entry} $cells(eco) {
    if {![dict exists $cells(base) $name]} {
        lappend added $name
    }
}
dict for {name entry} $cells(base) {
    if {![dict exists $cells(eco) $name]} {
        lappend removed $name
        continue
    }
    lassign $entry master x y
    lassign [dict get $cells(eco) $name] new_master new_x new_y
    if {$new_master ne $master} {
        lappend resized $name
    }
    set distance [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
    if {$distance > 0} {
        lappend moved $name
        if {$distance > $largest} {
            set largest $distance
            set largest_name $name
        }
    }
}

# Buffers and delay cells may be added, nothing else, and no cell may be
# removed
proc buffer_kind {master} {
    regsub {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master buffer master
    return $master
}
if {"added" in $checks} {
    set kinds [dict create]
    set other {}
    foreach name $added {
        set master [lindex [dict get $cells(eco) $name] 0]
        dict incr kinds $master
        if {[buffer_kind $master] ne "buffer"} {
            lappend other "$name ($master)"
        }
    }
    dict for {master count} $kinds {
        puts "eco-figures:   added $count $master"
    }
    set share [expr {100.0 * [llength $added] / $base_count}]
    set text [format "%d cells added, %.2f%% of the base's %d (limit %.0f%%), %d removed" \
        [llength $added] $share $base_count $added_limit [llength $removed]]
    if {[llength $removed]} {
        append text ", first [lindex $removed 0]"
    }
    if {[llength $other]} {
        append text ", [llength $other] are not buffers, first [lindex $other 0]"
    }
    verdict added [expr {$share <= $added_limit && ![llength $removed] && ![llength $other]}] $text
}

# A resized cell keeps its function and only changes drive strength
if {"resized" in $checks} {
    set changed_function {}
    foreach name $resized {
        set old [lindex [dict get $cells(base) $name] 0]
        set new [lindex [dict get $cells(eco) $name] 0]
        if {[regsub {_\d+$} [buffer_kind $old] {}] ne [regsub {_\d+$} [buffer_kind $new] {}]} {
            lappend changed_function "$name ($old to $new)"
        }
    }
    set text "[llength $resized] cells resized"
    if {[llength $changed_function]} {
        append text ", [llength $changed_function] to another function, first [lindex $changed_function 0]"
    }
    verdict resized [expr {![llength $changed_function]}] $text
}

# Existing cells move only to legalize
if {"moved" in $checks} {
    set text [format "%d cells moved, the largest %.2f um (limit %.1f um)" [llength $moved] $largest $move_limit]
    if {$largest_name ne ""} {
        append text " at $largest_name"
    }
    verdict moved [expr {$largest <= $move_limit}] $text
}

# Clock tree cells, registers, latches, clock gates and macros keep master,
# place, orientation and clock nets, and none is added
if {"frozen" in $checks} {
    set frozen 0
    set changed {}
    dict for {name entry} $cells(base) {
        lassign $entry master x y orient area is_frozen pins
        if {!$is_frozen} {
            continue
        }
        incr frozen
        if {![dict exists $cells(eco) $name]} {
            lappend changed "$name removed"
            continue
        }
        lassign [dict get $cells(eco) $name] new_master new_x new_y new_orient new_area new_frozen new_pins
        if {$new_master ne $master || $new_x != $x || $new_y != $y || $new_orient ne $orient || $new_pins ne $pins} {
            lappend changed "$name ($master at $x $y $orient to $new_master at $new_x $new_y $new_orient)"
        }
    }
    foreach name $added {
        if {[lindex [dict get $cells(eco) $name] 5]} {
            lappend changed "$name added to the clock tree or registers"
        }
    }
    set text "$frozen clock tree cells, registers and macros, [llength $changed] changed"
    if {[llength $changed]} {
        append text ", first [lindex $changed 0]"
    }
    verdict frozen [expr {![llength $changed]}] $text
}

# Hold buffers against the standard-cell area. Hold repair names them
# hold<N>, behind the module path where the net lies in one.
if {"hold-share" in $checks} {
    set hold_area 0.0
    set hold_count 0
    set hold_added 0
    dict for {name entry} $cells(eco) {
        if {[regexp {(^|/)hold\d+$} $name]} {
            set hold_area [expr {$hold_area + [lindex $entry 4]}]
            incr hold_count
            if {![dict exists $cells(base) $name]} {
                incr hold_added
            }
        }
    }
    if {$standard_area(eco) <= 0.0} {
        stop "no standard cells in the ECO database"
    }
    set share [expr {100.0 * $hold_area / $standard_area(eco)}]
    verdict hold-share [expr {$share < $hold_limit}] [format \
        "%d hold buffers (%d added), %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.0f%%)" \
        $hold_count $hold_added $hold_area $share $standard_area(eco) $hold_limit]
}

if {[llength $failures]} {
    stop [join $failures "; "]
}
puts "eco-figures PASS $checks"
