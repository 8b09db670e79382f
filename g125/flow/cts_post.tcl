# After the clock tree

source [file join [file dirname [info script]] ../../flow/cts_post.tcl]

# Buffer clock wires over 200 um. The stock stage drives the clk_ctrl root
# and each SRAM's branch from a delay buffer or a tap, which in run 18 left
# a buf_2 driving 900 um to the clk_ctrl tree (2.9 ns of routed slew) and
# 0.45 ns of routed wire ahead of a line buffer's clock.
repair_clock_nets -max_wire_length 200
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "Clock: clk_core after the long clock wires [core_figures $corner]"
}

source [file join [file dirname [info script]] sram_loops.tcl]
