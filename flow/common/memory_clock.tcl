# Memory clock gates on the register tree
# A memory's clock gate stands beside the memory's pin and is fed by a
# buffer of its own from a net of the register tree. The gate takes about
# three times a tree buffer's delay, so the feed buffer taps the tree some
# levels above the leaf nearest to the pin: at the net, among those from
# that leaf's parent up to the root, that brings the memory's clock arrival
# nearest to the mean arrival of the leaf's registers, and then in the size
# and threshold that come nearest. The tapped net sees only the buffer's
# input and half the wire, so the registers below it keep the tree's
# balance; hung there directly, the gate's whole wire made the registers
# below that net 20 to 27 ps late. Arrivals are the early ones at FF, where the
# memories' 50 ps of hold binds: the feed's wire does not scale from SS to
# FF as the cells do, and balanced at SS it clocked a bank register file
# late enough at FF for repair to pad its inputs with over 100 buffers.
# Each memory is clocked LEAD ps before the leaf's registers, which takes
# that much hold padding off every input for as much setup slack there (at
# least 125 ps at SS on a trial tile, run S2). Entries are {gate instance,
# memory clock pin, leaf net}, with the lead as a fourth item where a memory
# needs its own. PLACE puts the feed buffer halfway to the gate (tile) or
# beside the tapped net's driver (top, where the gates stand far off).

# Slew bound of the feed at the gate's clock pin, in ps as placed
set ::memory_feed_slew_limit 200.0

proc memory_arrival {pin} {
    get_property [get_pins $pin] arrival_min_rise
}

# Midpoint between two instances' origins
proc halfway {from to} {
    lassign [$from getLocation] from_x from_y
    lassign [$to getLocation] to_x to_y
    list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
}

# Place of the feed buffer for a tapped net's driver and the gate
proc feed_place {place driver gate} {
    if {$place eq "beside"} {
        lassign [$driver getLocation] x y
        return [list [expr {$x + [[$driver getMaster] getWidth]}] $y]
    }
    halfway $driver $gate
}

proc balance_memory_gates {entries lead {place halfway}} {
    set default_lead $lead
    set block [ord::get_db_block]
    set db [ord::get_db]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    foreach entry $entries {
        lassign $entry gate_name memory_pin leaf_name lead
        if {$lead eq ""} {
            set lead $default_lead
        }
        set sum 0.0
        set count 0
        foreach pin [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"] {
            set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
            incr count
        }
        set target [expr {$sum / $count - $lead}]

        # The feed buffer stands halfway between the tapped net's driver and
        # the gate, which splits the wire in two. Beside the driver, two feeds
        # joined a leaf buffer at the end of a row by a register file, and
        # the tile's drop on VSS rose from 0.38% to 0.62% there (run REC1).
        set gate [$block findInst $gate_name]
        $gate setDoNotTouch 0
        set clock [$gate findITerm CLK]
        set start [$clock getNet]
        set feed [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] ${gate_name}_feed]
        set feed_net [odb::dbNet_create $block ${gate_name}_feed_clk]
        $feed_net setSigType CLOCK
        $clock disconnect
        $clock connect $feed_net
        [$feed findITerm Y] connect $feed_net
        [$feed findITerm A] connect $start
        $feed setPlacementStatus PLACED

        # Candidate nets from the leaf's parent up the tree, through buffers
        set candidates {}
        set net $start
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
            lappend candidates $net $driver
            set net [[$driver findITerm A] getNet]
        }

        set best ""
        set best_error inf
        foreach {net driver} $candidates {
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $net
            $feed setLocation {*}[feed_place $place $driver $gate]
            estimate_parasitics -placement
            set error [expr {abs([memory_arrival $memory_pin] - $target)}]
            if {$error < $best_error} {
                set best [list $net $driver]
                set best_error $error
            }
        }
        lassign $best net driver
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        $feed setLocation {*}[feed_place $place $driver $gate]
        estimate_parasitics -placement

        # the feed buffer's size and threshold for the last few picoseconds,
        # among those whose slew at the gate's clock pin stays within
        # FEED_SLEW_LIMIT at the slowest corner loaded. Without that bound a
        # BUFx2 took a top map SRAM's gate 185 um off, which read 267 ps here
        # and 326 ps routed at SS, over the gate's 320 ps (run N5). The limit
        # leaves for the routed wire's larger capacitance.
        set gate_clock [get_pins $gate_name/CLK]
        set best_master ""
        set best_error inf
        set least_slew inf
        set least_slew_master [[$feed getMaster] getName]
        foreach size {BUFx2 BUFx3 BUFx4 BUFx6f} {
            foreach flavour {R L SL} {
                set master ${size}_ASAP7_75t_$flavour
                $feed swapMaster [$db findMaster $master]
                set slew [get_property $gate_clock slew_max]
                if {$slew < $least_slew} {
                    set least_slew $slew
                    set least_slew_master $master
                }
                if {$slew > $::memory_feed_slew_limit} {
                    continue
                }
                set error [expr {abs([memory_arrival $memory_pin] - $target)}]
                if {$error < $best_error} {
                    set best_master $master
                    set best_error $error
                }
            }
        }
        if {$best_master eq ""} {
            puts [format "%s: no feed within %.0f ps of slew, %s gives %.1f ps" \
                $gate_name $::memory_feed_slew_limit $least_slew_master $least_slew]
            set best_master $least_slew_master
        }
        $feed swapMaster [$db findMaster $best_master]
        $feed setDoNotTouch 1
        $gate setDoNotTouch 1
        estimate_parasitics -placement
        puts [format "%s: %.1f ps from its leaf's registers at FF, fed by %s from %s, %.1f ps slew at the gate" \
            $memory_pin [expr {[memory_arrival $memory_pin] - $target - $lead}] $best_master [$net getName] \
            [get_property $gate_clock slew_max]]
    }
}
