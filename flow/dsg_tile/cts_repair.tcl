# After the clock tree: macro clocks, constraints again, then repair
set block [ord::get_db_block]

# Clock port at the root of a net, through buffers and inverters only, so
# that a leaf behind a clock gate is never taken
proc ungated_root {net} {
    while {$net ne "NULL"} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Leaves of the core tree: nets that clock rising-edge scan flops and come
# straight from clk through buffers and inverters, by their driver's place
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    if {[ungated_root $net] ne "clk"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [$net getName] [list $net {*}[[$iterm getInst] getLocation]]
        }
    }
}
puts "Core clock leaves: [dict size $leaves]"

# Each memory clock gate stands just outside the memory's row halo, beside
# its pin, as an ICGx4 for the pin's 25 fF. A buffer of its own then feeds
# it from the net of the register tree that clocks the memory 20 ps before
# the registers around it at FF.
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_entries {}
foreach entry $::memory_gates {
    lassign $entry gate_name memory_name pin_name
    set gate [$block findInst $gate_name]
    set memory [$block findInst $memory_name]
    set box [[$memory findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance inf
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }

    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $parent
    set memory_box [$memory getBBox]
    if {$x - [$memory_box xMin] < [$memory_box xMax] - $x} {
        set gate_x [expr {[$memory_box xMin] - int(2.5 * $dbu) - [$gate_master getWidth]}]
    } else {
        set gate_x [expr {[$memory_box xMax] + int(2.5 * $dbu)}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    lappend gate_entries [list $gate_name $memory_name/$pin_name [$best getName]]
}

# Spare clusters, once the tree stands. Placed after global placement, they
# came with a tree of 555 buffers in place of 340 (plan, section Spare cells).
source [file join [file dirname [info script]] .. common spares.tcl]
place_spares {
    bank u_bank.*
    sequencer u_seq.*
    pipeline_0 u_pipe0.*
    pipeline_1 u_pipe1.*
    merge u_merge.*
    ring_core_port u_ring.u_core_port.*
} 24
global_connect
detailed_placement
source [file join [file dirname [info script]] .. common memory_clock.tcl]
balance_memory_gates $gate_entries 20

# Scan chains in the tree's order
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
scan_reorder 4

# Constraints again, now that the tree stands
source [file join [file dirname [info script]] modes.tcl]

# Port registers' leaves toward the mean at SS and at FF, within 2 ps, and
# edges of 60 ps at most at SS, which sign-off allows at TT
source [file join [file dirname [info script]] .. common port_trim.tcl]
trim_port_leaves clk 2.0 60 1 1

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach entry $::memory_gates {
    lassign $entry gate_name memory_name pin_name
    set pin [get_pins $memory_name/$pin_name]
    puts [format "%s/%s clock arrival %.1f ps" $memory_name $pin_name [get_property $pin arrival_max_rise]]
}

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_skew clk
