# Crowded gcell edges in the crossing of the channels against the whole die

# The congestion report lists each crowded edge with its capacity and usage
# on one line and its place on a later one. The crossing is the gap between
# the four tiles. The counts are appended to the report file.
proc report_crossing_congestion {congestion_file report_file} {
    set block [ord::get_db_block]
    set tiles [lmap name {u_tile0 u_tile1 u_tile3} {[$block findInst $name] getBBox}]
    lassign $tiles southwest southeast northwest
    set x0 [ord::dbu_to_microns [$southwest xMax]]
    set x1 [ord::dbu_to_microns [$southeast xMin]]
    set y0 [ord::dbu_to_microns [$southwest yMax]]
    set y1 [ord::dbu_to_microns [$northwest yMin]]

    set counts {die 0 crossing 0}
    set overflow {die 0 crossing 0}
    set worst {}
    if {[file exists $congestion_file]} {
        set in [open $congestion_file]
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
    }

    set out [open $report_file a]
    puts $out "\nCrowded gcell edges"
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
}
