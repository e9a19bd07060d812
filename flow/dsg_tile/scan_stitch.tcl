# Scan chains by location, after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {net} {
    while {$net ne "NULL"} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set term [$driver findITerm $input]
        if {$term eq "NULL"} {
            return ""
        }
        set net [$term getNet]
    }
    return ""
}

# Units of a chain in a serpentine of bands ten rows high, from the top down,
# each band run the other way from the one above
proc serpentine {units} {
    set band_height 2.7
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set band [expr {int(-$y / double($dbu) / $band_height)}]
        set along [expr {$band % 2 ? $x : -$x}]
        lappend keyed [list $band $along $unit]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
}

# Joins the flops of a chain from an input net, and returns the last output.
# SDFH has only QN, so the data inverts at every stage of a chain.
proc stitch {flops input} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $input
        set input [[$flop findITerm QN] getNet]
        if {$input eq "NULL"} {
            set input [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $input
        }
    }
    return $input
}

# Scan flops by clock domain. A synchronizer's first stage goes with its
# second stage as one unit, so that it feeds no other flop and never ends a
# chain.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}
set units {clk {} ring_clk {}}
dict for {name flop} $scan_flops {
    if {[string match *sync_stage2* $name] && [dict exists $scan_flops [string map {sync_stage2 sync_stage1} $name]]} continue
    set unit [list $flop]
    set second [string map {sync_stage1 sync_stage2} $name]
    if {$second ne $name && [dict exists $scan_flops $second]} {
        lappend unit [dict get $scan_flops $second]
    }
    set domain [clock_port_of [[$flop findITerm CLK] getNet]]
    if {![dict exists $units $domain]} {
        error "scan stitch: $name is clocked from '$domain', not clk or ring_clk"
    }
    dict lappend units $domain $unit
}

# Four chains of about equal length, each a slab of core flops by height,
# chain 0 at the bottom. Chain 3 starts with every ring flop and passes to
# its core flops once, through a lockup latch.
set core_units [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
}}} [dict get $units clk]]
set ring_units [dict get $units ring_clk]
set flop_count [dict size $scan_flops]
set chain_length [expr {int(ceil($flop_count / double($chain_count)))}]

set slabs {}
set slab {}
set length 0
foreach unit $core_units {
    if {$length >= $chain_length && [llength $slabs] < $chain_count - 1} {
        lappend slabs $slab
        set slab {}
        set length 0
    }
    lappend slab $unit
    incr length [llength $unit]
}
lappend slabs $slab

# Scan outputs are tied low in the RTL until now. A port leaves its tie net,
# and the net goes with its driver once nothing else reads it. A tie net
# that stays loses the port's name, because a netlist or DEF reader would
# join it to the port again.
proc free_output {port} {
    set term [[ord::get_db_block] findBTerm $port]
    set net [$term getNet]
    if {$net eq "NULL"} {
        return $term
    }
    $term disconnect
    set kept [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set kept 1
        }
    }
    if {$kept} {
        if {[$net getName] eq $port} {
            $net rename "[string map {\[ _ \] {}} $port]_tie"
        }
        return $term
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    return $term
}

# Buffer between a scan port and its chain, at the port's place in the core,
# as the flow gives every other port. It is kept from repair, which would
# take it out where the path has slack to spare.
proc port_buffer {term name from to} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    set core [$block getCoreArea]
    set pin [$term getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

# Stitching
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set input [odb::dbNet_create $block scan_in_${chain}_buffered]
    port_buffer $scan_in scan_in_buffer_$chain $port_net $input
    set core [concat {*}[serpentine [lindex $slabs $chain]]]

    if {$chain == $chain_count - 1 && [llength $ring_units]} {
        set ring [concat {*}[serpentine $ring_units]]
        set ring_end [stitch $ring $input]

        # Lockup latch, open while ring_clk is low, so that the first core
        # flop sees the last ring flop's data half a ring cycle late
        set last [lindex $ring end]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $ring_end
        set input [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $input
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
    }

    set output [stitch $core $input]
    set scan_out [free_output "scan_out\[$chain\]"]
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net
    port_buffer $scan_out scan_out_buffer_$chain $output $port_net
    puts "Scan chain $chain: [llength $core] core flops[expr {$chain == $chain_count - 1 ? ", [llength [concat {*}$ring_units]] ring flops" : ""}]"
}

global_connect
