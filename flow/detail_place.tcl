# Detailed placement setup

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] group_cells.tcl]
