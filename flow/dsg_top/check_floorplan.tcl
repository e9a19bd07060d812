# Checks of the placed or routed top against its floorplan and scan targets

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# A deliberately damaged copy, for the checks' own test: the script named in
# CHECK_DAMAGE changes the design in memory only, and the checks must fail.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "damaged by $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}
puts "stage $stage"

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

# True where two rectangles share area, not only an edge
proc overlap {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

# outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check {$width == $height && abs($width - 254.0) < 1.0} "outline is a square of about 254 um ($width x $height)"

# routing layers
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "signals route up to M7 ($::env(MAX_ROUTING_LAYER))"

# tiles
set boxes {}
foreach {name orient} {u_tile0 R0 u_tile1 MY u_tile2 R180 u_tile3 MX} {
    set inst [$block findInst $name]
    check {[$inst getOrient] eq $orient} "$name stands at $orient ([$inst getOrient])"
    dict set boxes $name [$inst getBBox]
}
set across [um [expr {[[dict get $boxes u_tile1] xMin] - [[dict get $boxes u_tile0] xMax]}]]
set up [um [expr {[[dict get $boxes u_tile3] yMin] - [[dict get $boxes u_tile0] yMax]}]]
check {$across <= 12.0 && $up <= 12.0} "channels between the tiles are at most 12 um ($across, $up)"

# SRAMs
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram7_64x256"} {
        check {[um [$box xMax]] < 40.0 && [$inst getOrient] eq "MY"} \
            "descriptor queue in the west band, pins facing east ([$inst getName])"
    } elseif {$master eq "fakeram_256x128"} {
        check {[$box xMax] == [[$block getCoreArea] xMax]} "map SRAM against the east edge ([$inst getName])"
    }
}

# PLL keep-out
set size [ord::microns_to_dbu 36.0]
set keepout [odb::Rect]
$keepout init [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]

set inside 0
foreach inst [$block getInsts] {
    if {[overlap [$inst getBBox] $keepout]} {
        incr inside
    }
}
check {$inside == 0} "no cell in the keep-out ($inside)"

set shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || ![overlap $box $keepout]} continue
            if {[[$box getTechLayer] getRoutingLevel] < 8} {
                incr shapes
            }
        }
    }
}
check {$shapes == 0} "no grid shape below M8 in the keep-out ($shapes)"

# Routed wires are read shape by shape wherever a net's wiring reaches the
# keep-out.
set routed 0
set wired_nets 0
set shape [odb::dbShape]
set shapes_itr [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    if {![overlap [$wire getBBox] $keepout]} continue
    $shapes_itr begin $wire
    while {[$shapes_itr next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < 8 && [$shape xMax] > [$keepout xMin] && [$shape yMax] > [$keepout yMin]} {
            incr routed
        }
    }
}
if {$stage ne "3_place"} {
    check {$wired_nets > 0} "the routed stage has signal wiring ($wired_nets nets)"
}
check {$routed == 0} "no signal wire below M8 in the keep-out ($routed shapes)"

set layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin]} {
        lappend layers [[$box getTechLayer] getName]
    }
}
check {[lsort $layers] eq {M1 M2 M3 M4 M5 M6 M7}} "signal wires barred from the keep-out on M1 to M7 ($layers)"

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

set sides {desc_* west map_* east ring_* south scan_* south clk north rst_n north}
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

# scan chains
# Each chain is followed from its input port through SI pins, and through the
# buffers, inverters and hold cells that repair put on the way.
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
    set limit [expr {$index == 3 ? 1 : 0}]
    check {$end eq "scan_out\[$index\]" && $flops > 0} "chain $index runs to $end through $flops flops"
    check {$crossings <= $limit} "chain $index changes clock tree $crossings times"
    check {$order_ok && ![string match *sync_stage1* $previous]} "chain $index keeps each synchronizer's stages together"
}

# spare cells (plan, section Spare cells): on the placed and routed stages
source [file join [file dirname [info script]] .. common spares.tcl]
source [file join [file dirname [info script]] .. common spare_check.tcl]
spare_checks 24 35

puts "$failures checks failed"
if {$failures} {
    exit 1
}
