# Before the clock tree

# Take the SRAM clock pins off clk_core, so that the tree builder balances
# the registers alone. The post-tree script hangs each SRAM on the tree at a
# point that leads the registers.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        error "Clock: [$inst getName]/A_CLK is not on clk_core"
    }
    lappend ::sram_clock_pins [$inst getName]
    $pin disconnect
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off clk_core"

# Place each clock gate at the middle of the registers that it clocks, so
# that its branch starts where its registers are
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        continue
    }
    set old [$inst getLocation]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    set distance [expr {(abs($x - [lindex $old 0]) + abs($y - [lindex $old 1])) / double([$block getDbUnitsPerMicron])}]
    puts [format "Clock: %s moved %.0f um to the middle of %d registers" [$inst getName] $distance [llength $xs]]
    lappend moved $distance
}
detailed_placement
puts [format "Clock: %d clock gates placed among their registers, moved up to %.0f um" [llength $moved] \
    [tcl::mathfunc::max 0 {*}$moved]]
