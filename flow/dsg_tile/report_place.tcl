# Timing and size of the placed tile
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report

# Cells by kind and threshold voltage
set kinds {}
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+)\w*_ASAP7_75t_(R|L|SL)$} $master -> family flavour]} continue
    if {$family in {TAPCELL FILLER DECAP}} continue
    dict incr kinds $family
    dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set out [open $report a]
puts $out "\ncells $cells"
dict for {family count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts $out "  $family $count"
}
dict for {flavour count} $flavours {
    puts $out [format "share_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}
close $out
