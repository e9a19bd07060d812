# Leaf buffers of port registers trimmed toward the mean arrival
# The tree builder balances gated against ungated branches coarsely, and in
# release 1.2 it left one leaf of port registers 8 ps early, which set the
# tile's port skew. Each leaf buffer that clocks port registers more than
# THRESHOLD ps from the mean of all registers on average takes the size and
# threshold voltage that bring them nearest to it, without moving any of
# its registers outside the spread the tree has and without a slower edge
# at its registers than SLEW_LIMIT ps. Arrivals are the late ones at SS, on
# the placement estimate. With BOTH_CORNERS, the early arrivals at FF count
# as well, each against its own mean: at 800 ps a tile leaf that stood
# within 4 ps at SS and TT clocked a port register 6.5 ps late at FF.

proc tree_registers {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $clock]] {
        set name [get_full_name [get_property $pin instance]]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        if {[string match spare_* $name]} continue
        lappend pins $pin
    }
    return $pins
}

# Registers that start or end a path from or to a port, by their clock pins
proc port_register_clocks {clock} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    set names {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        dict set names [get_full_name [get_property $end instance]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        dict set names [get_full_name [get_property $start instance]] 1
    }
    set pins {}
    foreach pin [tree_registers $clock] {
        if {[dict exists $names [get_full_name [get_property $pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Parasitics that the trim reads: the placement estimate after the tree,
# the global routes after global routing
set ::trim_estimate -placement

proc trim_estimate {} {
    estimate_parasitics $::trim_estimate
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc pin_slew {pin} {
    get_property $pin slew_max
}

proc early_arrival {pin} {
    get_property $pin arrival_min_rise
}

proc trim_port_leaves {clock threshold slew_limit {both_corners 0} {delay_cells 0}} {
    trim_leaves $clock $threshold $slew_limit port $both_corners $delay_cells
}

# The same for every leaf of the tree, and for clock gates that drive their
# registers directly, against the spread of the whole tree
proc trim_tree_leaves {clock threshold slew_limit {delay_cells 0}} {
    trim_leaves $clock $threshold $slew_limit all 0 $delay_cells
}

proc trim_leaves {clock threshold slew_limit kind {both_corners 0} {delay_cells 0}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    trim_estimate
    set all [tree_registers $clock]
    set ports [expr {$kind eq "port" ? [port_register_clocks $clock] : $all}]
    set arrivals {}
    foreach pin $all {
        lappend arrivals [late_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early_mean ""
    if {$both_corners} {
        set early_arrivals {}
        foreach pin $all {
            lappend early_arrivals [early_arrival $pin]
        }
        set early_mean [expr {[tcl::mathop::+ {*}$early_arrivals] / [llength $early_arrivals]}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "Leaf trim (%s): %d registers on %s, %d of them trimmed for, mean %.1f ps, spread %.1f ps" \
        $kind [llength $all] $clock [llength $ports] $mean [expr {$high - $low}]]

    # port registers by leaf net
    set leaves {}
    foreach pin $ports {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set trimmed 0
    dict for {leaf port_pins} $leaves {
        set offsets {}
        foreach pin $port_pins {
            lappend offsets [expr {[late_arrival $pin] - $mean}]
        }
        set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        set early_offset 0.0
        if {$early_mean ne ""} {
            set early_offsets {}
            foreach pin $port_pins {
                lappend early_offsets [expr {[early_arrival $pin] - $early_mean}]
            }
            set early_offset [expr {[tcl::mathop::+ {*}$early_offsets] / [llength $early_offsets]}]
        }
        if {abs($offset) <= $threshold && abs($early_offset) <= $threshold} continue

        set net [$block findNet $leaf]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set driver_master [[$driver getMaster] getName]
        if {[regexp {^BUF} $driver_master]} {
            set candidates {}
            foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
                foreach flavour {R L SL} {
                    lappend candidates ${size}_ASAP7_75t_$flavour
                }
            }
        } elseif {$kind eq "all" && [regexp {^ICG} $driver_master]} {
            set candidates {}
            foreach size {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
                foreach flavour {R L SL} {
                    lappend candidates ${size}_ASAP7_75t_$flavour
                }
            }
        } else {
            continue
        }
        set sinks [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
        set original [[$driver getMaster] getName]

        proc leaf_score {port_pins sinks mean early_mean low high slew_limit} {
            set worst 0.0
            foreach pin $port_pins {
                set worst [expr {max($worst, abs([late_arrival $pin] - $mean))}]
                if {$early_mean ne ""} {
                    set worst [expr {max($worst, abs([early_arrival $pin] - $early_mean))}]
                }
            }
            foreach pin $sinks {
                set arrival [late_arrival $pin]
                if {$arrival < $low - 0.5 || $arrival > $high + 0.5 || [pin_slew $pin] > $slew_limit} {
                    return inf
                }
            }
            return $worst
        }
        set best $original
        set best_score [leaf_score $port_pins $sinks $mean $early_mean $low $high $slew_limit]
        set start_score $best_score
        foreach name $candidates {
            set master [$db findMaster $name]
            if {$master eq "NULL"} continue
            $driver swapMaster $master
            trim_estimate
            set score [leaf_score $port_pins $sinks $mean $early_mean $low $high $slew_limit]
            if {$score < $best_score - 0.2} {
                set best $name
                set best_score $score
            }
        }
        $driver swapMaster [$db findMaster $best]
        trim_estimate
        puts [format "Leaf trim: %s (%d registers, %.1f ps from the mean): %s -> %s, worst register %.1f -> %.1f ps" \
            $leaf [llength $port_pins] $offset $original $best $start_score $best_score]
        if {$best ne $original} {
            incr trimmed
        }

        # A leaf that its parent makes early cannot be slowed by its own
        # size, since the slowest buffer is near the one in place. With
        # DELAY_CELLS, a buffer of the size and threshold that brings its
        # registers nearest the mean goes in front of its driver.
        if {$delay_cells && $offset < 0 && $best_score > $threshold && [regexp {^BUF} $best]} {
            if {[insert_leaf_delay $driver $leaf $port_pins $sinks $mean $early_mean $low $high $slew_limit $candidates $best_score]} {
                incr trimmed
            }
        }
    }
    puts "Leaf trim ($kind): $trimmed leaf drivers changed"
    report_port_skew $clock
}

# A buffer between a leaf driver and its parent net, kept only where it
# brings the leaf's port registers nearer the mean by more than 0.2 ps. A
# leaf that an earlier trim gave such a buffer has that buffer sized again.
proc insert_leaf_delay {driver leaf port_pins sinks mean early_mean low high slew_limit candidates start_score} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set name "clkdelay_[$driver getName]"
    set delay [$block findInst $name]
    set original ""
    if {$delay eq "NULL"} {
        set input [$driver findITerm A]
        set parent [$input getNet]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set delay [odb::dbInst_create $block [$db findMaster [lindex $candidates 0]] $name]
        lassign [$driver getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $input disconnect
        $input connect $net
        [$delay findITerm A] connect $parent
        [$delay findITerm Y] connect $net
    } else {
        set original [[$delay getMaster] getName]
    }

    set best $original
    set best_score $start_score
    foreach candidate $candidates {
        set master [$db findMaster $candidate]
        if {$master eq "NULL"} continue
        $delay swapMaster $master
        trim_estimate
        set score [leaf_score $port_pins $sinks $mean $early_mean $low $high $slew_limit]
        if {$score < $best_score - 0.2} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} {
        set input [$driver findITerm A]
        set net [$input getNet]
        set parent [[$delay findITerm A] getNet]
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        trim_estimate
        puts [format "Leaf delay: %s, no buffer brings it nearer than %.1f ps" $leaf $start_score]
        return 0
    }
    $delay swapMaster [$db findMaster $best]
    trim_estimate
    puts [format "Leaf delay: %s behind %s, worst register %.1f -> %.1f ps" $leaf $best $start_score $best_score]
    return [expr {$best ne $original}]
}

# Spread of the registers and the largest offset of a port register from
# their mean, on the parasitics at hand
proc report_port_skew {clock} {
    set all [tree_registers $clock]
    set arrivals {}
    foreach pin $all {
        lappend arrivals [late_arrival $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    set worst_pin ""
    foreach pin [port_register_clocks $clock] {
        set offset [expr {[late_arrival $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "Clock %s at SS: spread %.1f ps, port skew %.1f ps (%s), mean %.1f ps over %d registers" $clock \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $worst $worst_pin $mean [llength $all]]
}
