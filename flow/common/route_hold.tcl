# Hold on the routed layout, read on an extraction made as sign-off's
# The repair on the layout tool's extraction leaves paths that sign-off reads
# a few picoseconds short of the margin, most of them chain links and output
# registers of the crossbar under nine buffers of clock branch. This round
# extracts as sign-off does, pads only the ends under ROUTE_HOLD_MARGIN in
# any scene, routes the touched nets again, and reports on a new extraction
# of the same kind, which gives the flow's last hold figure. The padding may
# spend setup slack only down to ROUTE_SETUP_MARGIN.

source [file join [file dirname [info script]] signoff_extraction.tcl]

# The worst hold slack of each scene over every path group. One path comes
# back for each group, so the least of them is taken: the first alone was
# the clk group's, and the top's ring inputs went unseen (run N6).
proc hold_by_scene {} {
    set worst {}
    foreach scene {slow fast shift_slow shift_fast} {
        set paths [find_timing_paths -path_delay min -group_path_count 1 -scene $scene]
        if {![llength $paths]} {
            error "hold_by_scene: no hold path in scene $scene"
        }
        set slack inf
        foreach path $paths {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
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
