# After the clock tree

source [file join [file dirname [info script]] ../../flow/cts_post.tcl]
source [file join [file dirname [info script]] sram_loops.tcl]
