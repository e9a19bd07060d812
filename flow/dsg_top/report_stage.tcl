# Timing of the top after the clock tree or routing, with the tiles' clock
# arrival against the top's registers

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics
# A placed stage is estimated. A routed one is extracted as sign-off
# extracts, and the one set of rules that ASAP7 has is read for each corner.
if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    source [file join [file dirname [info script]] .. common signoff_extraction.tcl]
    set spef $::env(RESULTS_DIR)/${stage}_signoff.spef
    extract_as_signoff $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # The committed constraints, as sign-off reads them. With the stage's
    # own SDC, written during the repair, a descriptor input read 2.4 ps
    # less hold than the hold round had left it.
    set ::clock_tree_built 1
    read_sdc -mode func $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt

# slack, worst over both corners, then by corner
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
    set out [open $report a]
    puts $out "\n$corner corner"
    close $out
    report_checks -corner $corner -path_delay max -group_path_count 1 -format end >> $report
    report_checks -corner $corner -path_delay min -group_path_count 1 -format end >> $report
    report_clock_skew -corner $corner -include_internal_latency >> $report
    report_clock_latency -corner $corner >> $report
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# tile clock arrival
# A tile's registers are clocked at its clk pin plus the insertion delay that
# its timing view gives, from the least to the most, at a sharp edge. Their
# midpoint should match the mean arrival at the top's own registers.
proc tile_insertion {liberty} {
    set in [open $liberty]
    set pin ""
    set found {}
    while {[gets $in line] >= 0 && [llength $found] < 4} {
        regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
        if {$pin eq "clk" && [regexp {(min|max)_clock_tree_path} $line -> side]} {
            while {[gets $in line] >= 0 && ![regexp {values\s*\(\s*"([-\d.eE]+)} $line -> value]} {}
            dict set found $side $value
        }
    }
    close $in
    return [list [dict get $found min] [dict get $found max]]
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set out [open $report a]
puts $out "\nclk arrival at the tiles' registers against the top's registers (ps)"
puts $out [format "%-7s %-8s %9s %9s %9s %9s %9s" corner tile pin least most midpoint top_mean]
foreach {corner liberty} [list slow $::env(TILE_LIB) fast $::env(TILE_LIB_FAST)] {
    lassign [tile_insertion $liberty] least most
    set mean [mean_clock_arrival clk $corner]
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
        with_output_to_variable text {report_arrival -scene $corner $tile/clk}
        regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
        set at_pin [expr {($early + $late) / 2}]
        puts $out [format "%-7s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $tile $at_pin \
            [expr {$at_pin + $least}] [expr {$at_pin + $most}] [expr {$at_pin + ($least + $most) / 2}] $mean]
    }
}
close $out

# PLL keep-out, 36 x 36 um at the northeast corner
# No cell, signal wire or grid shape below M8 may lie inside it.
set block [ord::get_db_block]
set die [$block getDieArea]
set size [ord::microns_to_dbu 36.0]
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]

proc inside_keepout {keepout box} {
    return [expr {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}]
}

set cells 0
foreach inst [$block getInsts] {
    if {[inside_keepout $keepout [$inst getBBox]]} {
        incr cells
    }
}

# A signal net counts when the bounding box of its wiring enters the
# keep-out, which bounds the wires that can lie inside it.
set wires 0
set grid 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [inside_keepout $keepout [$wire getBBox]]} {
        incr wires
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] < 8 && [inside_keepout $keepout $box]} {
                incr grid
            }
        }
    }
}
set out [open $report a]
puts $out "\nPLL keep-out: $cells cells, $wires signal nets routed into it, $grid grid shapes below M8"
close $out
