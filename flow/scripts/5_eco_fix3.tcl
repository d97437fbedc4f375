source [file join [file dirname [info script]] 5_eco_fix.tcl]
