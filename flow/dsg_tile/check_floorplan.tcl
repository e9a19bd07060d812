# Checks of the placed tile against its floorplan and scan targets

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
load_design $stage.odb 2_floorplan.sdc

# A deliberately damaged copy, for the checks' own test: the script named in
# CHECK_DAMAGE changes the design in memory only, and the checks must fail.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "damaged by $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set failures 0

# Evaluates the condition where it is written, and counts a failure
proc check {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# routing layers
check {$::env(MAX_ROUTING_LAYER) eq "M6"} "signals route up to M6 ($::env(MAX_ROUTING_LAYER))"

# starting utilization
# Cells that synthesis or the scan swap made, and the macros, over the core.
# Taps, end caps and fill are physical only and are left out. On a later
# stage the buffers and resized cells of repair and the clock tree are left
# out as well, by counting only the instances of the synthesized netlist.
set synthesized {}
if {$stage ne "3_3_place_gp"} {
    set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+\w+_ASAP7_75t_\w+\s+\\?(\S+)\s+\(} $line -> name]} {
            dict set synthesized $name 1
        }
    }
    close $netlist
    if {![dict size $synthesized]} {
        error "no cell read from the synthesized netlist"
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[dict size $synthesized] && ![dict exists $synthesized [string map {\\ {}} [$inst getName]]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check {abs($utilization - 54.0) <= 3.0} [format "utilization near 54%% (%.1f%%)" $utilization]

# threshold mix
set share [expr {100.0 * $slvt / max($cells, 1)}]
check {$share <= 28.0} [format "SLVT at most 28%% of cells (%.1f%% of %d)" $share $cells]

# macros
set top_edge [$core yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64"} {
        check {[$inst getOrient] eq "R0" && [um [expr {[$core xMax] - [$box xMax]}]] < 20.0 && [um [expr {$top_edge - [$box yMax]}]] < 40.0} \
            "bank register file at the northeast, pins facing west ($name [$inst getOrient])"
    } elseif {$master eq "fakeram7_256x32"} {
        check {[$inst getOrient] eq "MY" && [$box xMin] == [$core xMin]} \
            "slope SRAM on the west edge, pins facing east ($name [$inst getOrient])"
    }
}

# pin sides
proc side_of {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return none
}

set sides {bcast_* north drain_* north contrib_* north bank_* north tile_done north
    clk east rst_n east ring_* east scan_* east tile_id* east}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict for {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            if {[side_of $block $bterm] ne $wanted} {
                lappend misplaced $name
            }
            break
        }
    }
}
check {[llength $misplaced] == 0} "every pin on its edge ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# The spokes and the status meet the crossbar at the northeast corner.
set far {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match contrib_* $name] && ![string match bank_* $name] && $name ne "tile_done"} continue
    if {[um [expr {[$die xMax] - [[$bterm getBBox] xMin]}]] > 20.0} {
        lappend far $name
    }
}
check {[llength $far] == 0} "spoke pins within 20 um of the northeast corner ([llength $far] farther)"

# scan chains
# Each chain is followed from its input port through SI pins, and through the
# buffers, inverters and hold cells that repair may put on the way.
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# A scan input anywhere behind the net comes first, and then a scan output:
# a flop's output can also reach a functional output port through buffers,
# as soon as or sooner than the next SI or the scan output.
proc next_in_chain {net} {
    set nets [list $net]
    set port {}
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "OUTPUT"} continue
                if {![llength $port] || ([string match scan_out* [$bterm getName]]
                        && ![string match scan_out* [lindex $port 1]])} {
                    set port [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    return [list inst $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return $port
}

set total 0
foreach index {0 1 2 3} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    set crossings 0
    set domain ""
    set previous ""
    set order_ok 1
    set end ""
    while {1} {
        set next [next_in_chain $net]
        if {[lindex $next 0] ne "inst"} {
            set end [lindex $next 1]
            break
        }
        set inst [lindex $next 1]
        set name [$inst getName]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            continue
        }
        incr flops
        set here [expr {[dict exists $ring_flops $name] ? "ring_clk" : "clk"}]
        if {$domain ne "" && $here ne $domain} {
            incr crossings
        }
        set domain $here
        if {[string match *sync_stage1* $previous] && $name ne [string map {sync_stage1 sync_stage2} $previous]} {
            set order_ok 0
        }
        set previous $name
        set net [[$inst findITerm QN] getNet]
    }
    incr total $flops
    check {$end eq "scan_out\[$index\]" && $flops > 0} "chain $index runs to $end through $flops flops"
    check {$crossings <= 1} "chain $index changes clock tree $crossings times"
    check {$order_ok && ![string match *sync_stage1* $previous]} "chain $index keeps each synchronizer's stages together"
}

# Every flop is on a chain, the spares aside, which are on no clock tree.
set flops_in_design 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        incr flops_in_design
    }
}
check {$total == $flops_in_design} "every flop is on a chain ($total of $flops_in_design)"

# spare cells (plan, section Spare cells), which come with the clock tree
if {$stage ni {3_3_place_gp 3_place}} {
    source [file join [file dirname [info script]] .. common spares.tcl]
    source [file join [file dirname [info script]] .. common spare_check.tcl]
    spare_checks 24 30
} else {
    puts "spare cells are placed with the clock tree, after $stage"
}

puts "$failures checks failed"
if {$failures} {
    exit 1
}
