source [file join [file dirname [info script]] power_sources.tcl]
source [file join [file dirname [info script]] reset_buffers.tcl]
source [file join [file dirname [info script]] release_stage.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]
