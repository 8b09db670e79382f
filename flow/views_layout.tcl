# Netlist, abstract and parasitics for hand-off

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(VIEW_DIR)

puts "Views: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)

# Write the netlist without fill and decap cells. Antenna diodes stay,
# because the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "Views: netlist without [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $out/sgm_engine.v

# Drop the keep-out's TopMetal2 obstruction in this session only. It is the
# block's one shape on TopMetal2, which the abstract would otherwise block
# over the whole block, although that layer belongs to the chip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set keepout [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / double($dbu)}}]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        odb::dbObstruction_destroy $obstruction
    }
}
if {[llength $keepout] != 4} {
    error "Views: no keep-out obstruction found"
}

# Write the abstract with every used layer blocked over the whole block
puts "Views: abstract, keep-out at ($keepout) um"
write_abstract_lef -bloat_occupied_layers $out/sgm_engine.lef

# Open the keep-out for the chip's PLL, splitting each layer's blockage into
# the block's L shape
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
set file [open $out/sgm_engine.lef]
set lines [split [read $file] \n]
close $file
set abstract {}
set split 0
foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent width height]} {
        if {abs($width - $keepout_right) > 0.001 || abs($height - $keepout_top) > 0.001} {
            error "Views: the keep-out is not at the north-east corner of the abstract"
        }
        lappend abstract "${indent}RECT  0 0 $width $keepout_bottom ;"
        lappend abstract "${indent}RECT  0 $keepout_bottom $keepout_left $height ;"
        incr split
    } else {
        lappend abstract $line
    }
}
if {$split == 0} {
    error "Views: no outline blockage in the abstract to open the keep-out in"
}
set file [open $out/sgm_engine.lef w]
puts -nonewline $file [join $abstract \n]
close $file
puts "Views: keep-out opened on $split layers"

# Extract with the flow's rules. The capacitance is scaled to each corner
# afterwards, by 1.12 slow and 0.88 fast, the same as sign-off, and the
# resistance is left as extracted.
puts "Views: extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write one SPEF a corner, scaling from the last factor each time
set applied 1.0
foreach {corner factor} {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    set step [expr {$factor / $applied}]
    if {$step != 1.0} {
        adjust_rc -cc_factor $step -gndc_factor $step
    }
    set applied $factor
    puts "Views: SPEF at $corner, wire capacitance x $factor"
    write_spef $out/sgm_engine_$corner.spef
}
puts "Views: layout views written"
