# SRAM diodes placed again

# Legalization in the closure passes can push a diode of the routing stage
# out of reach of its pin, and a second diode would then take the net over
# the fanout limit of 8 (the feed of six port-clock buffers and an SRAM
# clock pin, in run 37's first closure try). Each pin left without a diode
# within 30 um gets back a diode of its own net that stands beside no pin,
# placed again just outside the macro edge or on the gate. The caller
# legalizes it.
proc macro_diodes_gather {tag} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {30 * $dbu}]
    set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
    set targets [macro_diode_targets]

    # Find the diodes of the routing stage that stand beside no pin of their net
    set spares [dict create]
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

    # Bring one back beside each uncovered pin of its net
    set placed 0
    foreach target $targets {
        lassign $target net iterm x y side
        set near 0
        set spare ""
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
                continue
            }
            if {[box_distance [$inst getBBox] $x $y] <= $reach} {
                set near 1
                break
            }
            if {[dict exists $spares [$inst getName]]} {
                set spare $inst
            }
        }
        if {$near || $spare eq ""} {
            continue
        }
        $spare setLocation [expr {$x - [[$spare getMaster] getWidth] / 2}] \
            [expr {$side < 0 ? $y - $height : ($side > 0 ? $y : $y - $height / 2)}]
        $spare setPlacementStatus PLACED
        dict unset spares [$spare getName]
        puts "Diodes: [$spare getName] placed again beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr placed
    }
    puts "Diodes: $tag, $placed diodes placed again beside their pins"
    return $placed
}
