# After global routing

# Antenna repair after global routing puts diodes on clock nets too, and
# each diode is a load: in run 21 four diodes took a u_coord clock buffer
# that drove 7 pins to a fanout of 11, against Liberty's limit of 8. Split
# such buffers here, with their diodes, and route the changed nets again.
source [file join [file dirname [info script]] clock_split.tcl]
global_route -start_incremental
set split [clock_fanout_split 8]
if {$split} {
    global_connect
    detailed_placement
}
global_route -end_incremental
puts "Clock: $split copies of clock buffers over a fanout of 8 after antenna repair"
