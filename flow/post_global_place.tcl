# After global placement: scan chains first, then the spare groups

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
