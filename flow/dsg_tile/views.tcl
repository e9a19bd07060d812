# One view of a routed level: its abstract (VIEW_FILE ending in
# .lef) or its timing model at the one corner that CORNERS names
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(VIEW_FILE)

if {[file extension $view] eq ".lef"} {
    write_abstract_lef -bloat_occupied_layers $view
} else {
    # The constraints come without their driving cells, which the model
    # would otherwise count into every arc from an input.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $view

    # Insertion delay from each clock port to the level's registers at this
    # corner, clock gates and macros aside: the mean of the late arrivals, of
    # the middle between early and late, and of the early arrivals. The top
    # balances the tile's clock pins with it.
    if {[info exists ::env(VIEW_LATENCY_FILE)]} {
        set report [open $::env(VIEW_LATENCY_FILE) w]
        puts $report "# clock late middle early registers (ps)"
        foreach clock [all_clocks] {
            set late 0.0
            set early 0.0
            set count 0
            foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
                set cell [get_property $pin instance]
                if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
                set late [expr {$late + [get_property $pin arrival_max_rise]}]
                set early [expr {$early + [get_property $pin arrival_min_rise]}]
                incr count
            }
            if {!$count} {
                error "clock [get_name $clock] reaches no register"
            }
            puts $report [format "%s %.1f %.1f %.1f %d" [get_name $clock] [expr {$late / $count}] \
                [expr {($late + $early) / 2 / $count}] [expr {$early / $count}] $count]
        }
        close $report
    }
}
