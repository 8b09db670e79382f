# After the clock tree

source [file join [file dirname [info script]] ../../flow/cts_post.tcl]

# Drive long clock wires from strong buffers. The stock stage drives the
# clk_ctrl root and each SRAM's branch from sg13g2_buf_2 delay buffers or a
# tap, which in run 18 left a buf_2 driving 900 um to the clk_ctrl tree
# (2.9 ns of routed slew) and 0.45 ns of routed wire ahead of a line
# buffer's clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach inst [$block getInsts] {
    if {![regexp {^(clk_ctrl_delay|sram_clock_delay|sram_clock_buffer)_} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 300 * $dbu && [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        $inst swapMaster $strong
        incr resized
    }
}
puts "Clock: $resized delay buffers on clock wires over 300 um resized to sg13g2_buf_8"

# Give each SRAM branch that hangs on a tap over 300 um away a buffer of its
# own beside the tap, so that the tap net does not carry the long wire
estimate_parasitics -placement
set isolated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(sram_clock_delay|sram_clock_buffer)_} [$driver getName]]} {
            break
        }
        set iterm [$driver findITerm A]
    }
    set box [$net getTermBBox]
    if {$driver eq "" || [$box dx] + [$box dy] <= 300 * $dbu} {
        continue
    }
    set tap [$driver getBBox]
    insert_buffer -load_pins [list [sta::find_pin "[[$iterm getInst] getName]/A"]] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {[$tap xMin] / double($dbu)}] [expr {[$tap yMin] / double($dbu)}]] \
        -buffer_name sram_clock_tap_$isolated -net_name sram_clock_tap_net_$isolated
    incr isolated
}
puts "Clock: $isolated SRAM branches given a buffer beside their tap"

# Feed the closed channels and split wide clock buffers
source [file join [file dirname [info script]] clock_split.tcl]
puts "Clock: [clock_channel_feed] clock nets fed into enclosed channels from their west mouths"
puts "Clock: [clock_fanout_split 8] copies of clock buffers over a fanout of 8"
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "Clock: clk_core after resizing [core_figures $corner]"
}

# Repair again after the added clock buffers
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts [format "Clock: after the second repair: setup WNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

source [file join [file dirname [info script]] sram_loops.tcl]
