# gatesyn script for one hardened level at the SS corner
# Words: TOP RTL_DIR SDC OUT_DIR THREADS "VT ..." "MACRO ..."
lassign $argv top rtl_dir sdc_file out_dir threads vt_list macro_list

set_thread_count $threads
file mkdir $out_dir

# Libraries: standard cells of every Vt first, since the first file sets the
# units, then the macros' typical views
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macro_list {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_list {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Cells the flow cannot use. DFFHQx4 and DFFLQx4 have no scan twin, and scan
# flops and clock gates come only from the scan swap and the clock gate
# wrapper. The tiny xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# Registers as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top -library_dir $rtl_dir $rtl_dir/$top.v
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt

# Cell counts by kind and threshold voltage
set kinds {flops 0 latches 0 clock_gates 0 buffers 0 ties 0 logic 0}
set flavours {R 0 L 0 SL 0}
set macros 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(fakeram\w*|fakeregfile\w*)\s} $line]} {
        incr macros
        continue
    }
    if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour]} continue
    switch -glob $cell {
        DFF* - SDF* { set kind flops }
        DHL* - DLL* { set kind latches }
        ICG* { set kind clock_gates }
        BUF* - INV* - HB* { set kind buffers }
        TIE* { set kind ties }
        default { set kind logic }
    }
    dict incr kinds $kind
    dict incr flavours $flavour
}
close $netlist

set cells 0
dict for {kind count} $kinds {
    incr cells $count
}
set counts [open $out_dir/counts.txt w]
puts $counts "cells $cells"
dict for {kind count} $kinds {
    puts $counts "$kind $count"
}
puts $counts "macros $macros"
dict for {flavour count} $flavours {
    puts $counts [format "share_%s_pct %.1f" $flavour [expr {100.0 * $count / max($cells, 1)}]]
}
close $counts
