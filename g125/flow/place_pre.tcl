# Before global placement

source [file join [file dirname [info script]] ../../flow/place_room.tcl]
source [file join [file dirname [info script]] place_seeds.tcl]
