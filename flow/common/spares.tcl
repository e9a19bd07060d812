# Spare cells for changes made in metal alone
#
# Each cluster holds the kinds of cell that a late change of function uses
# (plan, section Spare cells): scan flops, two-input gates, and-or and
# or-and gates, an and-or pair for a multiplexer (the kit has no MUX2 cell),
# exclusive-or gates, inverters and a buffer. Every input of a cluster is
# tied low by the cluster's own tie cell, every output is left unloaded, and
# every cell is kept from repair. A spare flop's clock pin is tied low as
# well, so it is on no clock tree and in no scan chain.
#
# Clusters are placed by query: the first stands at the middle of the
# registers of each named region, and each further one at the register that
# lies farthest from every cluster so far, so that the clusters spread over
# the level's registers. Detailed placement then legalises them.

set ::spare_mix {
    flop SDFHx1_ASAP7_75t_R 2
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    and AND2x2_ASAP7_75t_R 1
    or OR2x2_ASAP7_75t_R 1
    aoi AOI21x1_ASAP7_75t_R 1
    oai OAI21x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1
    xnor XNOR2x1_ASAP7_75t_R 1
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
}
set ::spare_tie TIELOx1_ASAP7_75t_R

# Centre of an instance in database units
proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers of the level by name and centre, spares left out
proc spare_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            dict set registers $name [spare_centre $inst]
        }
    }
    return $registers
}

# Cluster points: the centre of each region's registers, then farthest-point
# steps over all registers. Regions are {label pattern} pairs, and a pattern
# that matches no register fails.
proc spare_points {regions count} {
    set registers [spare_registers]
    if {![dict size $registers]} {
        error "spares: the level has no register"
    }
    set points {}
    foreach {label pattern} $regions {
        set sum_x 0.0
        set sum_y 0.0
        set n 0
        dict for {name centre} $registers {
            if {[string match $pattern $name]} {
                set sum_x [expr {$sum_x + [lindex $centre 0]}]
                set sum_y [expr {$sum_y + [lindex $centre 1]}]
                incr n
            }
        }
        if {!$n} {
            error "spares: region $label ($pattern) matches no register"
        }
        lappend points [list $label [expr {int($sum_x / $n)}] [expr {int($sum_y / $n)}]]
    }
    # distance from each register to its nearest point so far
    set nearest {}
    dict for {name centre} $registers {
        dict set nearest $name inf
    }
    set last 0
    while {[llength $points] < $count} {
        foreach point [lrange $points $last end] {
            lassign $point label px py
            dict for {name centre} $registers {
                lassign $centre x y
                set d [expr {abs($x - $px) + abs($y - $py)}]
                if {$d < [dict get $nearest $name]} {
                    dict set nearest $name $d
                }
            }
        }
        set last [llength $points]
        set far ""
        set far_d -1
        dict for {name d} $nearest {
            if {$d > $far_d} {
                set far $name
                set far_d $d
            }
        }
        lassign [dict get $registers $far] x y
        lappend points [list "farthest register $far" $x $y]
    }
    return $points
}

# Creates the clusters at their points and returns the number of cells
proc place_spares {regions count} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set tie_master [$db findMaster $::spare_tie]
    set created 0
    set index 0
    foreach point [spare_points $regions $count] {
        lassign $point label px py
        set prefix spare_$index
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]
        foreach {kind master_name number} $::spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            for {set i 0} {$i < $number} {incr i} {
                set inst [odb::dbInst_create $block $master ${prefix}_${kind}$i]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {[$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                lappend cells $inst
            }
        }
        # a short row of cells from the point, kept inside the core
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - int(6 * $dbu))}]
        set y [expr {min(max($py, [$core yMin]), [$core yMax] - int(1 * $dbu))}]
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        $tie_net setDoNotTouch 1
        incr created [llength $cells]
        puts [format "spare cluster %d at (%.1f, %.1f) um: %s" $index \
            [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $label]
        incr index
    }
    global_connect
    puts "spare cells: $created in $index clusters"
    return $created
}
