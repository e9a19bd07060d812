# scan chains of the top's own flops

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Returns the flops in chain order, a serpentine over 10 um bands of the die,
# in groups. The second stage of a synchronizer stays right behind its first
# stage, so that the first stage feeds nothing else and no chain ends on it.
proc chain_order {block flops} {
    set band [ord::microns_to_dbu 10.0]
    set keyed {}
    set second_stages {}
    foreach flop $flops {
        set name [$flop getName]
        if {[string match *sync_stage2* $name]} {
            dict set second_stages $name $flop
            continue
        }
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }

    set groups {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set flop [lindex $item 2]
        set partner [string map {sync_stage1 sync_stage2} [$flop getName]]
        if {[dict exists $second_stages $partner]} {
            lappend groups [list $flop [dict get $second_stages $partner]]
            dict unset second_stages $partner
        } else {
            lappend groups [list $flop]
        }
    }
    foreach flop [dict values $second_stages] {
        lappend groups [list $flop]
    }
    return $groups
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The net that a chain's first flop reads, behind the port's buffer. The
# flow buffers only the inputs that had loads, so the top's own scan inputs
# get their buffer here. It is kept from repair, which took one out once the
# functional mode stopped timing the path.
proc input_net {block port} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [output_net $block [$iterm getInst] Y]
        }
    }

    set name [string map {[ _ ] {}} $port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [output_net $block $buffer Y]
    $buffer setDoNotTouch 1
    return $output
}

# The RTL ties the top's own scan outputs low. The chain's last net takes the
# place of the tie, at the port buffer if there is one, and a tie left
# without loads is removed.
proc drive_output {block port net} {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }

    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $port_net
        $bterm disconnect
        $bterm connect $net
    }

    set loads 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $old
    } elseif {[$old getName] eq $port} {
        # A tie that the port shared with a tile's identity pins keeps them,
        # but not the port's name, which a netlist would join to the port.
        $old rename "[string map {[ _ ] {}} $port]_tie"
    }
}

# chains
# Chains 0 to 2 stay on the clk tree. Chain 3 takes every ring_clk flop first
# and crosses to the clk tree once, through a lockup latch. Chains 4 to 19
# pass through the tiles and are wired in the RTL.
set core_groups [chain_order $block [scan_flops clk]]
set ring_groups [chain_order $block [scan_flops ring_clk]]
set total 0
foreach group [concat $core_groups $ring_groups] {
    incr total [llength $group]
}
set share [expr {($total + 3) / 4}]

set chains {}
set chain {}
foreach group $core_groups {
    if {[llength $chains] < 3 && [llength $chain] + [llength $group] > $share} {
        lappend chains $chain
        set chain {}
    }
    lappend chain {*}$group
}
set ring_part [concat {*}$ring_groups]

# stitching
# SDFH has only QN, so each flop shifts the inverse of its neighbour's value.
foreach index {0 1 2 3} {
    set previous [input_net $block "scan_in\[$index\]"]
    set flops [lindex [concat $chains [list $chain]] $index]
    if {$index == 3} {
        foreach flop $ring_part {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block $flop QN]
        }

        # The latch is open while ring_clk is low and holds through its high
        # phase, so the first clk flop still takes the old value when the clk
        # tree is later than the ring tree.
        set last [lindex $ring_part end]
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup3]
        $lockup setLocation {*}[$last getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [output_net $block $lockup Q]
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
    }
    drive_output $block "scan_out\[$index\]" $previous
    puts "Scan chain $index: [expr {[llength $flops] + ($index == 3 ? [llength $ring_part] : 0)}] flops"
}
