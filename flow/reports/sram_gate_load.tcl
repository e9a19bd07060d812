# Top register clock arrival at SS on the placement estimate after the tree,
# with the SRAM clock gates that GATES names moved off the tree or, with
# FEED set to a buffer cell, fed by a buffer of their own beside the tapped
# net's driver. Nothing is written back.
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc summary {label} {
    estimate_parasitics -placement
    set all {}
    set map {}
    set queue {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks clk]] {
        set name [get_full_name $pin]
        if {[string match *u_mem/* $name] || [string match *u_icg/* $name] || [string match spare_* $name] || [regexp {^u_tile\d/} $name]} continue
        set mid [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        lappend all $mid
        if {[string match {u_map.map_data*} $name] || [string match {u_map.skid_data*} $name]} {
            lappend map $mid
        }
        if {[string match {u_queue.*} $name]} {
            lappend queue $mid
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s: spread %.1f ps, map output registers %+.1f to %+.1f, descriptor queue registers %+.1f to %+.1f" $label \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [expr {[tcl::mathfunc::min {*}$map] - $mean}] [expr {[tcl::mathfunc::max {*}$map] - $mean}] \
        [expr {[tcl::mathfunc::min {*}$queue] - $mean}] [expr {[tcl::mathfunc::max {*}$queue] - $mean}]]
}

summary "as built"
foreach gate_name $::env(GATES) {
    set gate [$block findInst $gate_name]
    set clock [$gate findITerm CLK]
    set tapped [$clock getNet]
    $gate setDoNotTouch 0
    $clock disconnect
    if {![info exists ::env(FEED)]} continue

    set driver ""
    foreach iterm [$tapped getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FEED)] ${gate_name}_trial_feed]
    set feed_net [odb::dbNet_create $block ${gate_name}_trial_feed_clk]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $tapped
    [$feed findITerm Y] connect $feed_net
    $clock connect $feed_net
    $feed setLocation {*}[$driver getLocation]
    $feed setPlacementStatus PLACED
}
summary [expr {[info exists ::env(FEED)] ? "fed by $::env(FEED)" : "off the tree"}]
