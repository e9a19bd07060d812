# Scan chains in clock-tree order, once the tree stands
# Each chain keeps its flops, its length and its lockup latch. Between a
# chain's input, its lockup latch and its output, the flops are put in order
# clock gate by clock gate, leaf by leaf below each gate, nearest next at
# each level, so that a shift passes between two gates or two leaves only
# where it must. In release 1.2 the crossbar's queue registers of different
# slot gates stood side by side in the chains, and those links carried 142
# of the top's hold buffers. A link between two leaves sees their skew, and in release 1.0 such
# links took a third of every level's hold buffers. The second stage of a
# synchronizer stays right behind its first stage.

proc scan_reorder {chain_count} {
    set block [ord::get_db_block]
    set moved 0
    set links 0
    set crossing 0
    set gate_crossing 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head [scan_chain_head $block "scan_in\[$chain\]"]
        if {$head eq "NULL"} {
            continue
        }
        foreach stretch [scan_chain_stretches $head] {
            lassign $stretch input flops tail
            set units [scan_units $flops]
            set ordered [scan_leaf_order $input $units]
            set result [scan_restitch $block $input $ordered $tail]
            incr moved [lindex $result 0]
            incr links [lindex $result 1]
            incr crossing [lindex $result 2]
            incr gate_crossing [lindex $result 3]
        }
    }
    scan_remove_idle_buffers $block
    puts "Scan reorder: $moved flops moved, $crossing of $links links cross between clock leaves, $gate_crossing between clock gates"
}

proc scan_is_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc scan_is_latch {inst} {
    string match DLL* [[$inst getMaster] getName]
}

# Buffers and the inverter pairs that repair puts on long wires
proc scan_is_buffer {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# The pin on a net that carries the chain on: a scan flop's SI or a lockup
# latch's D, straight or behind buffers and inverter pairs that repair put
# on the wire
proc scan_next {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [scan_is_flop $inst]) || ($pin eq "D" && [scan_is_latch $inst])} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
            set found [scan_next [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# The net that the chain's first flop reads, after the port's buffer
proc scan_chain_head {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return NULL
    }
    set net [$bterm getNet]
    set first [scan_next $net]
    if {$first eq "NULL"} {
        return NULL
    }
    return [[[$first getInst] findITerm SI] getNet]
}

# Stretches of a chain: {input net, flops, tail}, where the tail is the
# pin or port that the last flop's output drives on to
proc scan_chain_stretches {head} {
    set stretches {}
    set input $head
    set net $head
    set flops {}
    while {1} {
        set next [scan_next $net]
        if {$next eq "NULL"} {
            lappend stretches [list $input $flops [scan_tail $net]]
            return $stretches
        }
        set inst [$next getInst]
        if {[scan_is_latch $inst]} {
            lappend stretches [list $input $flops $next]
            set net [[$inst findITerm Q] getNet]
            set input $net
            set flops {}
            continue
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
}

# The chain's way out of the last flop's output net: a scan output's port,
# or the buffer that drives it, through any buffers that repair added
proc scan_tail {net} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![scan_is_buffer [$iterm getInst]]} {
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
            return $iterm
        }
        if {![catch {scan_tail $output} found]} {
            return $found
        }
    }
    error "scan reorder: no scan output behind [$net getName]"
}

# Flops in units: a synchronizer's first stage with its second stage
proc scan_units {flops} {
    set names {}
    foreach flop $flops {
        dict set names [$flop getName] $flop
    }
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {[string match *sync_stage2* $name] && [dict exists $names [string map {sync_stage2 sync_stage1} $name]]} {
            continue
        }
        set second [string map {sync_stage1 sync_stage2} $name]
        if {$second ne $name && [dict exists $names $second]} {
            lappend units [list $flop [dict get $names $second]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_net_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [scan_location [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

# Nearest item next, from a start point; items are {x y payload}
proc scan_nearest_tour {items x y} {
    set tour {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend tour [lindex $item 2]
        lassign $item x y
    }
    return $tour
}

proc scan_leaf_order {input units} {
    set leaves {}
    foreach unit $units {
        set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $unit
    }

    # leaves by the clock gate above them, the ungated ones together
    set gates {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach unit $members {
            lassign [scan_location [lindex $unit 0]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set gate [scan_leaf_gate [[ord::get_db_block] findNet $leaf]]
        dict lappend gates $gate [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $count]
    }
    set gate_items {}
    dict for {gate items} $gates {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach item $items {
            lassign $item x y - weight
            incr sum_x [expr {$x * $weight}]
            incr sum_y [expr {$y * $weight}]
            incr count $weight
        }
        lappend gate_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
    }

    lassign [scan_net_location $input] x y
    set ordered {}
    foreach gate [scan_nearest_tour $gate_items $x $y] {
        set leaf_items {}
        foreach item [dict get $gates $gate] {
            lappend leaf_items [lrange $item 0 2]
        }
        foreach leaf [scan_nearest_tour $leaf_items $x $y] {
            set items {}
            foreach unit [dict get $leaves $leaf] {
                lappend items [list {*}[scan_location [lindex $unit 0]] $unit]
            }
            foreach unit [scan_nearest_tour $items $x $y] {
                lappend ordered $unit
                lassign [scan_location [lindex $unit end]] x y
            }
        }
    }
    return $ordered
}

# The clock gate that a leaf net hangs below, through buffers and inverters,
# or "" for a leaf of the free tree
proc scan_leaf_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Wires the stretch in the new order. Returns the flops whose SI net
# changed, the links, the links between two clock leaves and those between
# two clock gates.
proc scan_restitch {block input units tail} {
    set moved 0
    set links 0
    set crossing 0
    set gate_crossing 0
    set previous $input
    set previous_leaf ""
    set previous_gate ""
    foreach flop [concat {*}$units] {
        set si [$flop findITerm SI]
        set leaf_net [[$flop findITerm CLK] getNet]
        set leaf [$leaf_net getName]
        set gate [scan_leaf_gate $leaf_net]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
            incr moved
        }
        incr links
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossing
            if {$gate ne $previous_gate} {
                incr gate_crossing
            }
        }
        set previous_leaf $leaf
        set previous_gate $gate
        set previous [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
        # The scan output's buffer is kept from repair, and so from rewiring
        set kept [expr {![catch {$tail getInst} owner] && [$owner isDoNotTouch]}]
        if {$kept} {
            $owner setDoNotTouch 0
        }
        $tail disconnect
        $tail connect $previous
        if {$kept} {
            $owner setDoNotTouch 1
        }
    }
    return [list $moved $links $crossing $gate_crossing]
}

# Buffers and inverters that repair had put on chain wires and that now
# drive nothing
proc scan_remove_idle_buffers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
            }
        }
    }
}
