# Timing of the placed top, and the wiring through the crossing of the channels

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt
set block [ord::get_db_block]

# timing at both corners, setup at the slow one
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -slack_max 0 \
    -fields {slew cap fanout} -digits 1 >> $report

# congestion
# A global route estimate lists every crowded gcell edge with its capacity and
# usage. We count those in the crossing of the channels, the gap between the
# four tiles, against those of the whole die.
set congestion $::env(REPORTS_DIR)/place_congestion.rpt
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $congestion

set tiles [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} {[$block findInst $name] getBBox}]
set x0 [ord::dbu_to_microns [[lindex $tiles 0] xMax]]
set x1 [ord::dbu_to_microns [[lindex $tiles 1] xMin]]
set y0 [ord::dbu_to_microns [[lindex $tiles 0] yMax]]
set y1 [ord::dbu_to_microns [[lindex $tiles 3] yMin]]

set counts {die 0 crossing 0}
set overflow {die 0 crossing 0}
set worst {}
set in [open $congestion]
# Each entry gives its capacity and usage on one line and its place on a
# later one.
while {[gets $in line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> left bottom right top]} continue
    set places die
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        lappend places crossing
        if {$worst eq "" || $excess > [lindex $worst 2]} {
            set worst [list $capacity $usage $excess]
        }
    }
    foreach place $places {
        dict incr counts $place
        dict incr overflow $place $excess
    }
}
close $in

set out [open $report a]
puts $out "\nCrowded gcell edges after a global route estimate"
puts $out [format "%-9s %6s %9s" place edges overflow]
foreach place {crossing die} {
    puts $out [format "%-9s %6d %9d" $place [dict get $counts $place] [dict get $overflow $place]]
}
puts $out "crossing: $x0 to $x1 um by $y0 to $y1 um"
if {$worst ne ""} {
    lassign $worst capacity usage excess
    puts $out "worst edge in the crossing: usage $usage of $capacity tracks"
}
close $out
