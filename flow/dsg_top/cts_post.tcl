# after the clock tree: SRAM clocks, port budgets and timing repair in both modes

set block [ord::get_db_block]

# True if the net is reached from the clock port through buffers and an even
# number of inverters, with no clock gate on the way
proc on_free_tree {net port} {
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {$inverted % 2 == 0}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inverted
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# SRAM clock pins
# Each SRAM is clocked with the logic around it, beside the leaf of the
# ungated tree whose registers or clock gates lie nearest its clock pin. A
# buffer of its own stands by the leaf's driver and is fed like it, so the
# SRAM sees about the leaf's arrival. Hung on the leaf itself, the wire of up
# to 100 um to a map SRAM slowed the edges at the leaf's registers past
# 60 ps.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name clock_net
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] - pin_x pin_y

    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        set sinks 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || ![$iterm isInputSignal]} continue
            if {![regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] - x y
            incr sinks
            incr sum_x $x
            incr sum_y $y
        }
        if {$sinks == 0} continue
        set distance [expr {abs($sum_x / $sinks - $pin_x) + abs($sum_y / $sinks - $pin_y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {![on_free_tree $net $clock_net]} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "No net of the ungated clock tree was found for $name."
    }

    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer$index]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    set sram_clock [odb::dbNet_create $block sram_clock$index]
    $sram_clock setSigType CLOCK
    [$buffer findITerm Y] connect $sram_clock
    $pin connect $sram_clock
    set_dont_touch [get_cells sram_clock_buffer$index]
    puts [format "%s is clocked beside %s by sram_clock_buffer%d, %.1f um from its registers" $name \
        [$best getName] $index [ord::dbu_to_microns $best_distance]]
    incr index
}
global_connect

# port budgets
# Budgets count from the registers' mean clock arrival, which the tree has
# now fixed, so the constraints of both modes are read again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# slew, capacitance and fanout, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
