# After global routing: port registers' leaves on the global routes
# Routed, leaves of port registers moved up to 16 ps against the trim after
# the tree (one from 8 ps late on the placement estimate to 9 ps early, run
# G5), and the tile's port skew stood at 6.5 to 6.8 ps. The leaves are
# trimmed again here on the global routes, at SS and at FF, and their nets
# routed again.
source [file join [file dirname [info script]] .. common port_trim.tcl]
set ::trim_estimate -global_routing
global_route -start_incremental
trim_port_leaves clk 2.0 60 1 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_port_skew clk
