# After detailed routing
# A route that ends with markers is routed once more from the wires it has,
# with another seed. Markers at the bank register files' west pins, which lie
# in line with the macros' own M4 rails, were seen to clear that way. A route
# that still has markers stops the flow.
set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc route_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

if {[route_markers $report]} {
    detailed_route -output_drc $report -or_seed 7 -verbose 1
}

set markers [route_markers $report]
if {$markers} {
    error "detailed routing left $markers markers, listed in $report"
}
