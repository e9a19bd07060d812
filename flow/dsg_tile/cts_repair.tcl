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

# Each macro gets a clock buffer of its own, a sibling of the leaf buffer
# nearest to its clock pins, so that it sees the same arrival as the
# registers around it. A macro clock pin loads 25 fF, which would slow the
# leaf and every register on it. The buffer stands just outside the macro's
# row halo, beside the pins.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_count 0
foreach inst_name [lsort -unique [lmap pin $::macro_clock_pins {lindex $pin 0}]] {
    set macro [$block findInst $inst_name]
    set pins [lmap pin $::macro_clock_pins {
        if {[lindex $pin 0] ne $inst_name} continue
        $macro findITerm [lindex $pin 1]
    }]
    set box [[lindex $pins 0] getBBox]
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

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_count]
    set net [odb::dbNet_create $block clknet_macro_$macro_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    set macro_box [$macro getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        set buffer_x [expr {[$macro_box xMin] - int(2.5 * $dbu)}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + int(2.5 * $dbu)}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells clkbuf_macro_$macro_count]
    puts "$inst_name: [llength $pins] clock pins on clkbuf_macro_$macro_count, beside [$best getName]"
    incr macro_count
}
global_connect
detailed_placement

# Constraints again, now that the tree stands
source [file join [file dirname [info script]] modes.tcl]

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
