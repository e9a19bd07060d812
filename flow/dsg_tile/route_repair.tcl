# After detailed routing: the route's markers, then repair on extracted
# wires in both modes

source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] modes.tcl]
source $::env(ROUTE_REPAIR_TCL)
