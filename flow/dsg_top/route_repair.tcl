# after detailed routing: repair on extracted wires in both modes

source [file join [file dirname [info script]] modes.tcl]
source $::env(ROUTE_REPAIR_TCL)
