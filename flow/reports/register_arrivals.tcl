# Clock arrival at each register of a level at SS, midway between early and
# late, on the placement estimate (PARASITICS=estimate), the global routes
# (grt) or a SPEF file
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
switch -- $::env(PARASITICS) {
    estimate {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $::env(PARASITICS)
    }
}

set out [open $::env(OUT_FILE) w]
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
    set name [get_full_name $pin]
    # memories, clock gates and the tiles are no sinks of the tree
    if {[string match *u_mem/* $name] || [string match *u_icg/* $name] || [string match spare_* $name] || [regexp {^u_tile\d/} $name]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [format "%.2f\t%s" [expr {($early + $late) / 2}] $name]
}
close $out
