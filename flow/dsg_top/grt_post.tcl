# after global routing: congestion in the crossing of the channels

# Repair reroutes part of the design after the first route, and each reroute
# writes its own congestion report, so the newest one holds the final state.
set reports [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
set newest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]

source [file dirname [info script]]/crossing_congestion.tcl
set report $::env(REPORTS_DIR)/grt_crossing.txt
file delete $report
report_crossing_congestion $newest $report

# Clock tree on the global routes
# Routed, the crossbar's gated slot branches came out up to 25 ps later than
# the placement estimate after the tree had them (+5 ps), and they set the
# top's clock skew. The global routes already show most of it (+16 ps), so
# leaf drivers and slot gates more than 6 ps from the mean are trimmed on
# that estimate and their nets routed again. Leaves that their parents make
# early, which no size of their own driver slows (up to 16 ps early on
# release 2.1's RTL), get a sized buffer in front of the driver.
source [file join [file dirname [info script]] .. common port_trim.tcl]
set ::trim_estimate -global_routing
global_route -start_incremental
trim_tree_leaves clk 6.0 60 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_port_skew clk
