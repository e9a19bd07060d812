# After global placement: scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
