# Antenna diodes at the SRAMs

# The kit's antenna rule counts a driver or a diode only from the metal
# layer that joins it, and the SRAMs' own wires and gates lie inside the
# macro. check_antennas reads neither, so the nets at the SRAMs' edges get
# an sg13g2_antennanp beside each SRAM input and beside each gate that an
# SRAM output drives. A pin counts as covered when a diode on its net lies
# within 30 um of it, because legalization spreads the diodes of pins 0.5 um
# apart over several rows. MODE add places new diodes, which the caller
# legalizes and joins to the supplies. MODE move, for an ECO that may add
# no diode, joins a diode of this step that no longer stands beside a pin of
# its own net to the net of an uncovered pin near it. MODE check only lists
# the uncovered pins.
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                # Step out of the macro across the edge that holds the pin
                set side [expr {$y - [$box yMin] < [$box yMax] - $y ? -1 : 1}]
                lappend targets [list $net $iterm $x $y $side]
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set cell [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$cell isBlock] && [$cell getType] ne "CORE_ANTENNACELL"} {
                        set pin [$load getBBox]
                        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                        lappend targets [list $net $load $x $y 0]
                    }
                }
            }
        }
    }
    return $targets
}

proc box_distance {box x y} {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    return [expr {$dx + $dy}]
}

proc input_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc macro_diodes {tag mode {reach_um 30}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set height [$master getHeight]
    set count 0
    set serial 0
    set buffers 0
    set buffer_serial 0
    set moved_diodes {}
    set covered 0
    set missing {}
    set crowded {}
    set moved 0
    set targets [macro_diode_targets]

    # Note the diodes of this step that stand beside none of their net's pins
    set spares [dict create]
    if {$mode eq "move"} {
        foreach inst [$block getInsts] {
            if {[string match macro_diode_* [$inst getName]] && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                dict set spares [$inst getName] $inst
            }
        }
        foreach target $targets {
            lassign $target net iterm x y side
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[dict exists $spares [$inst getName]] && [box_distance [$inst getBBox] $x $y] <= $reach} {
                    dict unset spares [$inst getName]
                }
            }
        }
    }

    foreach target $targets {
        lassign $target net iterm x y side

        # Look for a diode on the net near the pin
        set near 0
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                continue
            }
            if {[box_distance [$inst getBBox] $x $y] <= $reach} {
                set near 1
                break
            }
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$near} {
            incr covered
            continue
        }
        if {$mode eq "move"} {
            set best ""
            dict for {name inst} $spares {
                set distance [box_distance [$inst getBBox] $x $y]
                if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                    set best $name
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                lappend missing $pin
                continue
            }
            set diode [[dict get $spares $best] findITerm A]
            puts "Diodes: $best moved from [[$diode getNet] getName] to [$net getName]"
            $diode disconnect
            $diode connect $net
            dict unset spares $best
            lappend moved_diodes [$diode getInst]
            incr moved
            continue
        }
        if {$mode ne "add"} {
            lappend missing $pin
            continue
        }

        # A data net without room for another load under the fanout limit of
        # 8 gives the SRAM pin a buffer of its own just outside the macro edge
        if {$side != 0 && [$net getSigType] ne "CLOCK" && [input_count $net] >= 8} {
            while {[$block findInst macro_diode_buffer_${tag}_$buffer_serial] ne "NULL"} {
                incr buffer_serial
            }
            set buffer macro_diode_buffer_${tag}_$buffer_serial
            incr buffer_serial
            # The resizer's insert_buffer stops with EST-0104 once
            # incremental global routing has begun, so the buffer is built
            # in the database
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $buffer]
            $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y + $side * 8 * $dbu}]
            $driver setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${buffer}_net]
            $iterm disconnect
            $iterm connect $branch
            [$driver findITerm A] connect $net
            [$driver findITerm X] connect $branch
            set net $branch
            incr buffers
        }

        # Place a diode just outside the macro edge, or on the gate
        while {[$block findInst macro_diode_${tag}_$serial] ne "NULL"} {
            incr serial
        }
        set name macro_diode_${tag}_$serial
        incr serial
        set diode [odb::dbInst_create $block $master $name]
        set column [expr {$x - [$master getWidth] / 2}]
        set row [expr {$side < 0 ? $y - $height : ($side > 0 ? $y : $y - $height / 2)}]
        $diode setLocation $column $row
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
        if {[input_count $net] > 8} {
            lappend crowded [$net getName]
        }
    }
    puts "Diodes: $tag, [expr {$covered + $count + $moved + [llength $missing]}] SRAM pins and SRAM-driven gates, $covered with a diode within $reach_um um, $count diodes added, $moved moved, $buffers SRAM pins buffered to make room, [llength $missing] without"
    foreach pin [lrange $missing 0 19] {
        puts "Diodes: no diode beside $pin"
    }
    foreach name [lsort -unique $crowded] {
        puts "Diodes: $name has [input_count [$block findNet $name]] loads with its diodes"
    }
    return [list $count $missing [lsort -unique $crowded] $moved_diodes]
}
