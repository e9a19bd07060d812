# after global routing: congestion in the crossing of the channels

# Repair reroutes part of the design after the first route, and each reroute
# writes its own congestion report, so the newest one holds the final state.
set reports [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
set newest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]

source [file dirname [info script]]/crossing_congestion.tcl
set report $::env(REPORTS_DIR)/grt_crossing.txt
file delete $report
report_crossing_congestion $newest $report
