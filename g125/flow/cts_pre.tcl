# Before the clock tree

source [file join [file dirname [info script]] ../../flow/cts_pre.tcl]

# Estimate clock wires on Metal4, where global routing puts them
set_wire_rc -clock -layer Metal4
