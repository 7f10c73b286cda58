# Detailed placement set-up

source [file join [file dirname [info script]] memory_gates.tcl]
source [file join [file dirname [info script]] group_cells.tcl]
