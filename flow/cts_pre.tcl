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
