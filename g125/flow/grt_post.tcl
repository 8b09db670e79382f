# After global routing

# Split clock buffers that antenna diodes take over the fanout limit, since
# each diode counts as a load, and route the changed nets again
source [file join [file dirname [info script]] clock_split.tcl]
global_route -start_incremental
set split [clock_fanout_split 8]
if {$split} {
    global_connect
    detailed_placement
}
global_route -end_incremental
puts "Clock: $split copies of clock buffers over a fanout of 8 after antenna repair"
