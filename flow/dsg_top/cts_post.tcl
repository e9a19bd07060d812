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

# SRAM clocks
# Each SRAM is clocked with the logic around it, from the leaf of the
# ungated tree whose registers or clock gates lie nearest its clock pin. Its
# clock gate stands halfway along the wire to the SRAM, and a buffer of its
# own behind the gate drives the SRAM's pin, next to it, which splits the
# wire of up to 100 um to a map SRAM in three short pieces. Driven whole from
# the leaf, that wire put a map SRAM 34 ps before its registers at SS and
# 75 ps after them at FF.
# A feed buffer beside the tapped net's driver drives the gate, and the tap
# level, the feed's size and its threshold set the SRAM's arrival at FF, as
# in the tile. Hung on the tree net itself, the gate's wire loaded a small
# single-load tree buffer and made the 122 map output registers below it
# 28 to 30 ps late at sign-off, which set the top's clock and port skew in
# release 1.2. The descriptor SRAM is clocked 20 ps ahead of its registers,
# since its write data took most of the top's hold buffers against the
# view's 50 ps of hold at FF. The map SRAMs' ce_in holds the top's worst
# setup path, so they stay level with their registers.
set sram_leads {u_queue.u_desc_sram.u_mem 20}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
set gate_entries {}
foreach entry $::sram_clock_gates {
    lassign $entry name gate_name clock_net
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
    lassign [$driver getLocation] driver_x driver_y
    set gate [$block findInst $gate_name]
    $gate setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$driver findITerm A] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    $gate setDoNotTouch 1

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer$index]
    $buffer setLocation [expr {round($driver_x + 0.9 * ($pin_x - $driver_x))}] \
        [expr {round($driver_y + 0.9 * ($pin_y - $driver_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set sram_clock [odb::dbNet_create $block sram_clock$index]
    $sram_clock setSigType CLOCK
    [$buffer findITerm Y] connect $sram_clock
    $pin disconnect
    $pin connect $sram_clock
    set_dont_touch [get_cells sram_clock_buffer$index]
    puts [format "%s is clocked beside %s through %s and sram_clock_buffer%d, %.1f um from its registers" $name \
        [$best getName] $gate_name $index [ord::dbu_to_microns $best_distance]]
    set lead [expr {[dict exists $sram_leads $name] ? [dict get $sram_leads $name] : 0}]
    lappend gate_entries [list $gate_name $name/clk [$best getName] $lead]
    incr index
}
global_connect
source [file join [file dirname [info script]] .. common memory_clock.tcl]
balance_memory_gates $gate_entries 0 beside
detailed_placement

# tile clock balance
# The tree builder lines up each tile's latest registers with the top's
# registers, which leaves the middle of the tile's registers about 40 ps
# early at SS, and every tile port budget pays for it. Buffers on each
# tile's clk pin bring the mean of its registers to the mean of the top's.
# Inside a tile, shift paths between the two trees were closed with both
# clock pins at the same time, so the ring clock's root gets the delay that
# brings each tile's ring_clk pin level with its clk pin again, and the top's
# own ring registers move with it. Arrivals are the late ones at SS, the
# slowest scene, on both sides of each comparison. Extraction moves the
# top's registers later against the tiles' pins than the placement estimate
# here has them, so the tiles' clk pins get TILE_CLOCK_EXTRACTION_SHIFT
# (ps) more delay; ring_clk pins follow their clk pins as before.
source [file join [file dirname [info script]] clock_arrival.tcl]

# A chain of buffers in front of the loads, all of one kind, whose length and
# kind bring the arrival at the watched pin closest to the delay asked for.
# A buffer is 15 to 30 ps at SS, so the kinds give the finer steps. They
# are all LVT, so that the trim after routing can make each buffer faster or
# slower by its threshold alone.
set ::delay_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx12f} {
    lappend ::delay_masters ${size}_ASAP7_75t_L
}

# A tile's clk pin takes only the strong kinds. The tile's view gives its
# insertion delay for a sharp edge, and in release 1.4 the two tiles whose
# chains ended in a BUFx2 had 55 ps of slew at the pin against 22 ps at the
# others, and stood 9.5 ps later in flat timing than the balance had them.
set ::tile_clk_masters {}
foreach size {BUFx6f BUFx12f} {
    lappend ::tile_clk_masters ${size}_ASAP7_75t_L
}

proc set_masters {buffers master} {
    set db_master [[ord::get_db] findMaster $master]
    foreach buffer $buffers {
        [[ord::get_db_block] findInst $buffer] swapMaster $db_master
    }
    estimate_parasitics -placement
}

# Takes out the buffer next to the loads and hands its loads to its input net
proc remove_last {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

proc delay_clock {loads watched delay name {masters {}}} {
    if {![llength $masters]} {
        set masters $::delay_masters
    }
    set start [pin_arrival $watched max]
    set best [list $delay 0 ""]
    set buffers {}
    while {[llength $buffers] < 8} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        lappend buffers [get_full_name $buffer]
        [sta::sta_to_db_net [get_nets -of_objects [get_pins $loads]]] setSigType CLOCK
        set shortest 1e9
        foreach master $masters {
            set_masters $buffers $master
            set added [expr {[pin_arrival $watched max] - $start}]
            set shortest [expr {min($shortest, $added)}]
            if {abs($delay - $added) < [lindex $best 0]} {
                set best [list [expr {abs($delay - $added)}] [llength $buffers] $master]
            }
        }
        if {$shortest > $delay + [lindex $best 0]} break
    }
    lassign $best error count master
    while {[llength $buffers] > $count} {
        remove_last [lindex $buffers end]
        set buffers [lrange $buffers 0 end-1]
    }
    if {$count} {
        set_masters $buffers $master
        foreach buffer $buffers {
            set_dont_touch [get_cells $buffer]
        }
    }
    set added [expr {[pin_arrival $watched max] - $start}]
    puts [format "%s: %d of %s, %.1f ps of %.1f ps asked" $name $count $master $added $delay]
    return $added
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_latency [read_tile_latency $::env(TILE_LATENCY_SS)]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set top_clk [top_mean_arrival clk max]
set top_ring [top_mean_arrival ring_clk max]
lassign [dict get $tile_latency clk] tile_clk
lassign [dict get $tile_latency ring_clk] tile_ring

# Each chain loads the tree above the tiles that were balanced before it, so
# a second pass mends what the first left.
foreach pass {1 2} {
    foreach tile $tiles {
        set offset [expr {$top_clk - [pin_arrival $tile/clk max] - $tile_clk + $::env(TILE_CLOCK_EXTRACTION_SHIFT)}]
        set ring_offset [expr {$top_ring - [pin_arrival $tile/ring_clk max] - $tile_ring}]
        puts [format "%s at SS, pass %d: registers %.1f ps before the top's on clk with the extraction shift, %.1f ps on ring_clk" \
            $tile $pass $offset $ring_offset]
        if {$offset > 0} {
            delay_clock [list $tile/clk] $tile/clk $offset ${tile}_clk $::tile_clk_masters
        }
        if {$ring_offset > 0} {
            delay_clock [list $tile/ring_clk] $tile/ring_clk $ring_offset ${tile}_ring_clk
        }
    }
}
set ring_root 0.0
foreach tile $tiles {
    set ring_root [expr {$ring_root + [pin_arrival $tile/clk max] - [pin_arrival $tile/ring_clk max]}]
}
set ring_root [expr {$ring_root / [llength $tiles]}]

# The ring root's buffers go between the port's own input buffer and the tree.
set ring_port_net [get_nets -of_objects [get_ports ring_clk]]
set ring_root_loads {}
foreach pin [get_pins -of_objects $ring_port_net] {
    if {[get_property $pin direction] eq "input"} {
        lappend ring_root_loads [get_full_name $pin]
    }
}
if {$ring_root > 0} {
    delay_clock $ring_root_loads [lindex $tiles 0]/ring_clk $ring_root ring_clk_root
}

foreach tile $tiles {
    puts [format "%s at SS: clk pin %.1f ps, ring_clk pin %.1f ps, registers %.1f ps from the top's mean on clk, %.1f on ring_clk" $tile \
        [pin_arrival $tile/clk max] [pin_arrival $tile/ring_clk max] \
        [expr {$top_clk - [pin_arrival $tile/clk max] - $tile_clk}] \
        [expr {[top_mean_arrival ring_clk max] - [pin_arrival $tile/ring_clk max] - $tile_ring}]]
}

# Scan chains 0 to 3, the top's own, in the tree's order
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
scan_reorder 4

# port budgets
# Budgets count from the registers' mean clock arrival, which the tree has
# now fixed, so the constraints of both modes are read again.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Port registers' leaves toward the mean, as in the tile
source [file join [file dirname [info script]] .. common port_trim.tcl]
trim_port_leaves clk 3.0 60

# slew, capacitance and fanout, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_port_skew clk
