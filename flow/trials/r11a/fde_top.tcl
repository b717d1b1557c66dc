source [file join [file dirname [info script]] .. arrangement_a.tcl]
