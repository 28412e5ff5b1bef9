# After the trees: the event banks' early clock, then the chip's matching
# and repair
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
