# Memory clock gates on the register tree
# A memory's clock gate is hung beside a leaf of the register tree, fed like
# the leaf's own buffer. The gate takes about three times a tree buffer's
# delay, so each gate then moves up the buffers above that feed until the
# memory's clock arrival is nearest to the mean arrival of the leaf's
# registers. Entries are {gate instance, memory clock pin, leaf net}.

proc memory_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc balance_memory_gates {entries} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set moves {}
    foreach entry $entries {
        lassign $entry gate_name memory_pin leaf_name
        set sum 0.0
        set count 0
        foreach pin [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"] {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        set excess [expr {[memory_arrival $memory_pin] - $sum / $count}]

        set gate [$block findInst $gate_name]
        set feed [[$gate findITerm CLK] getNet]
        set base [memory_arrival $gate_name/CLK]
        set best $feed
        set best_error [expr {abs($excess)}]
        set net $feed
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set error [expr {abs($excess - ($base - [memory_arrival [$driver getName]/A]))}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        lappend moves $gate $best
        puts [format "%s: %.1f ps after its leaf's registers from %s, fed from %s" \
            $memory_pin $excess [$feed getName] [$best getName]]
    }

    foreach {gate net} $moves {
        set clock [$gate findITerm CLK]
        if {[$clock getNet] ne $net} {
            $gate setDoNotTouch 0
            $clock disconnect
            $clock connect $net
            $gate setDoNotTouch 1
        }
    }
}
