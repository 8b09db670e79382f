# Gather address seeds

# The bank addresses of each camera go from u_coord's registers through
# 30 to 50 levels of logic straight to the line-buffer A_ADDR pins. In the
# grade's first placement the left cone sat 500 um south of its macros and
# missed by 0.45 ns after the tree, while the right one met with 0.35 ns.
# Each cone's own u_coord registers are held beside their address pins for
# global placement, so that the cone settles in the channel, and are
# released afterwards for legalization and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# Tell whether a register takes an SRAM's read data
proc captures_sram {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

# Registers that start the address cone of the macros matching a pattern
proc address_starts {pattern pins_name} {
    upvar $pins_name pins
    set todo {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match A_ADDR* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
                lappend pins [$iterm getBBox]
            }
        }
    }
    set seen [dict create]
    set starts [dict create]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set name [$driver getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[sequential $driver]} {
                dict set starts $name $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    return $starts
}

set left_pins {}
set right_pins {}
set left [address_starts u_linebuf_l/left.* left_pins]
set right [address_starts u_linebuf_r/right.* right_pins]

# Hold the u_coord registers of one cone only, in rows of ten from the
# middle of that cone's address pins. Registers that capture an SRAM's read
# data stay free, so that they settle by their macro.
set ::place_seeds {}
foreach {side starts pins other} [list left $left $left_pins $right right $right $right_pins $left] {
    set xs {}
    set ys {}
    foreach box $pins {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y0 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set count 0
    dict for {name inst} $starts {
        if {![string match u_coord/* $name] || [dict exists $other $name] || [$inst isFixed] || [captures_sram $inst]} {
            continue
        }
        set x [expr {$x0 + ($count % 10 - 5) * round(6.0 * $dbu)}]
        set y [expr {$y0 + ($count / 10 - 3) * round(3.78 * $dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::place_seeds $inst
        incr count
    }
    puts [format "Seeds: %d %s address registers held at (%.0f, %.0f) um" $count $side \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

# Hold each register that takes a top-down memory's read data straight
# from a pin 10 um off that pin, in the pin channel of column C. Run 18
# placed some of u_td1's capture registers east of the column, and global
# routing took their read data 2.5 mm round it (15 repeaters, -0.80 ns).
# Holding the line buffers' capture registers as well left their macros'
# clocks 0.23 to 0.39 ns behind the register mean in a trial, because no tap
# of the tree led them, so those stay free.
set captures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_path_td/* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set offset [expr {round(10.0 * $dbu)}]
    set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $offset : [$box yMax] + $offset}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || ![sequential $register] || [$register isFixed]} {
                continue
            }
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend ::place_seeds $register
            incr captures
        }
    }
}
puts "Seeds: $captures top-down capture registers held beside their pins"

