# Hold on the routed layout, read on an extraction made as sign-off's
# The repair on the layout tool's extraction leaves paths that sign-off reads
# a few picoseconds short of the margin, most of them chain links and output
# registers of the crossbar under nine buffers of clock branch. This round
# extracts as sign-off does, pads only the ends under ROUTE_HOLD_MARGIN in
# any scene, routes the touched nets again, and reports on a new extraction
# of the same kind, which gives the flow's last hold figure. The padding may
# spend setup slack only down to ROUTE_SETUP_MARGIN.

source [file join [file dirname [info script]] signoff_extraction.tcl]

proc hold_by_scene {} {
    set worst {}
    foreach scene {slow fast shift_slow shift_fast} {
        set paths [find_timing_paths -path_delay min -group_path_count 1 -scene $scene]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
        dict set worst $scene $slack
    }
    return $worst
}

proc report_hold_by_scene {label} {
    set worst [hold_by_scene]
    dict for {scene slack} $worst {
        puts [format "Hold on sign-off's extraction, %s: %s %.1f ps" $label $scene $slack]
    }
    puts [format "Setup on sign-off's extraction, %s: %.1f ps" $label [worst_slack -max]]
    return [tcl::mathfunc::min {*}[dict values $worst]]
}

# Instances with their master and place, to find what the repair touched
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Every net of a new, moved or resized cell loses its wires and is routed
# again
proc route_touched {before label} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$label: [dict size $touched] nets routed again"
    global_route -end_incremental

    set route_args ""
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt {*}$route_args -verbose 1
}

# Global routing's layers and capacity, as the routing stage set them
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
}

set margin [expr {$::env(ROUTE_HOLD_MARGIN)}]
set spef $::env(RESULTS_DIR)/5_2_route_signoff.spef
extract_as_signoff $spef
read_spef_all_scenes $spef

# Clock leaves on the same extraction, where ROUTE_CLOCK_TRIM gives the
# offset (ps) from the mean beyond which a leaf driver is trimmed. The
# drivers take other sizes on the wires as extracted.
if {[info exists ::env(ROUTE_CLOCK_TRIM)] && $::env(ROUTE_CLOCK_TRIM) ne ""} {
    source [file join [file dirname [info script]] port_trim.tcl]
    set ::trim_estimate ""
    report_port_skew clk
    set before [placement_snapshot]
    global_route -start_incremental
    trim_tree_leaves clk $::env(ROUTE_CLOCK_TRIM) 60
    detailed_placement
    route_touched $before "Clock trim"
    extract_as_signoff $spef
    read_spef_all_scenes $spef
    report_port_skew clk
}

# Slew and capacitance with a margin, on the global routes. A long scan
# link through the top's channel, buffered on estimated wires, read a slew
# of 526 ps at SS on sign-off's extraction, where the limit is 320 ps (run
# N2). Repaired on the parasitics read in, the new buffers had no wires to
# size against and broke the slew limit on other nets (run N3).
report_check_types -max_slew -max_capacitance -violators
set before [placement_snapshot]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
if {[placement_snapshot] ne $before} {
    route_touched $before "Design repair"
    extract_as_signoff $spef
} else {
    global_route -end_incremental
}
read_spef_all_scenes $spef
report_check_types -max_slew -max_capacitance -violators

set worst [report_hold_by_scene before]
if {$worst < $margin} {
    set before [placement_snapshot]
    global_route -start_incremental
    repair_hold_on_read_parasitics $margin $::env(ROUTE_SETUP_MARGIN)
    detailed_placement
    route_touched $before "Hold round"
    extract_as_signoff $spef
    read_spef_all_scenes $spef
    set worst [report_hold_by_scene after]
}
report_worst_slack -max -digits 1
puts [format "Hold on sign-off's extraction, last: %.1f ps (margin %.1f ps)" $worst $margin]
