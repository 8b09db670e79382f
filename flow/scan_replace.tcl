# Scan flop replacement

# Swap every flop for its scan twin by hand and tie its scan enable to
# scan_en. The scan inputs stay open until the chains are stitched after
# global placement. This must run before the power grid, because the
# kit's scan_replace crashes once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_twin $name]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp_* $name]} {
            lappend others "[$inst getName] ($name)"
        }
        continue
    }

    # Record the flop's connections, then rebuild it under the same name
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

puts "Scan: replaced $swapped flops"
if {[llength $others]} {
    error "Scan: flops without a scan twin: [join [lrange $others 0 9] {, }]"
}
