source [file join [file dirname [info script]] spare_clocks.tcl]
source [file join [file dirname [info script]] .. clock_finish.tcl]
