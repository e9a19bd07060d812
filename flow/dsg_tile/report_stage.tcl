# Timing, clocks and size of a saved stage (STAGE, as 4_cts)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# A routed stage is timed on the router's extraction, read for each corner
# apart. One set for both leaves the fast corner's hold a few ps off.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt
proc note {report text} {
    set out [open $report a]
    puts $out $text
    close $out
}

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach scene [sta::scenes] {
    set name [$scene name]
    note $report "\n$name setup"
    report_checks -scenes $name -path_delay max -format slack_only -digits 1 >> $report
    note $report "$name hold"
    report_checks -scenes $name -path_delay min -format slack_only -digits 1 >> $report
}
report_design_area >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
