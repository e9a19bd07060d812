# Tile clock trim on extracted wires
# The tree balances the tiles on estimated wires, and extraction then moves
# the top's registers against each tile's clk pin by its own amount (5 to
# 20 ps in release 1.1). Each tile's delay buffers are set here again to the
# mix of thresholds that brings the mean of the tile's registers nearest to
# the mean of the top's at SS. A threshold swap keeps the cell's footprint
# and pins, so no wire moves. The ring_clk pins keep their delay buffers.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set tile_latency [read_tile_latency $::env(TILE_LATENCY_SS)]
lassign [dict get $tile_latency clk] ::tile_clk
set ::top_clk [top_mean_arrival clk max]

proc tile_offset {tile} {
    expr {$::top_clk - [pin_arrival $tile/clk max] - $::tile_clk}
}

proc flavour_of {master} {
    regsub {^.*_ASAP7_75t_} $master {}
}

proc with_flavour {master flavour} {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour
}

foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match ${tile}_clk_delay* [$inst getName]]} {
            lappend buffers $inst
        }
    }
    foreach inst $buffers {
        $inst setDoNotTouch 0
    }
    set before [tile_offset $tile]
    if {![llength $buffers]} {
        puts [format "%s: no delay buffer to trim, registers %.1f ps from the top's mean at SS" $tile [expr {-$before}]]
        continue
    }

    # every mix of thresholds for up to five buffers, else one buffer at a
    # time from the slowest
    set flavours {R L SL}
    set best_error [expr {abs($before)}]
    set best [lmap inst $buffers {[$inst getMaster] getName}]
    if {[llength $buffers] <= 5} {
        set mixes {{}}
        foreach inst $buffers {
            set longer {}
            foreach mix $mixes {
                foreach flavour $flavours {
                    lappend longer [concat $mix $flavour]
                }
            }
            set mixes $longer
        }
    } else {
        set mixes {}
        set base [lrepeat [llength $buffers] L]
        lappend mixes $base
        for {set i 0} {$i < [llength $buffers]} {incr i} {
            foreach flavour {R SL} {
                lappend mixes [lreplace $base $i $i $flavour]
            }
        }
    }
    foreach mix $mixes {
        foreach inst $buffers flavour $mix {
            $inst swapMaster [$db findMaster [with_flavour [[$inst getMaster] getName] $flavour]]
        }
        set error [expr {abs([tile_offset $tile])}]
        if {$error < $best_error - 0.05} {
            set best_error $error
            set best [lmap inst $buffers {[$inst getMaster] getName}]
        }
    }
    foreach inst $buffers master $best {
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch 1
    }
    puts [format "%s at SS: registers %.1f ps from the top's mean before the trim, %.1f ps after, delay buffers %s" \
        $tile [expr {-$before}] [expr {-[tile_offset $tile]}] [lmap master $best {flavour_of $master}]]
}
