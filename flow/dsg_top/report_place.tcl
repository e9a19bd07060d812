# Timing of the placed top, and the wiring through the crossing of the channels

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt

# timing at both corners, setup at the slow one
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -slack_max 0 \
    -fields {slew cap fanout} -digits 1 >> $report

# congestion
# A global route estimate lists every crowded gcell edge, and we count those
# in the crossing of the channels against those of the whole die.
set congestion $::env(REPORTS_DIR)/place_congestion.rpt
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $congestion
source [file dirname [info script]]/crossing_congestion.tcl
report_crossing_congestion $congestion $report
