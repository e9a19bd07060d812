# Checks of the spare cells of a placed or routed level (plan, section Spare
# cells), for the floorplan checks. Each line is a PASS or a FAIL through
# the caller's proc check.
#
# spare_checks MIN_CLUSTERS REACH_UM: the mix of every cluster, tied inputs,
# unloaded outputs, supply pins, and the reach: for each kind of spare, the
# largest distance from a register of the level to the nearest spare of
# that kind, measured between cell centres along x plus y. After a
# metal-only change, ECO_SPARES_USED names the file in which the change
# lists the spares it used; those leave the tie and load tests and the
# reach. The reach of the free spares is then reported, since the target
# holds for the spares as placed, which the base layout's checks measure.

proc spare_kind_of {name} {
    if {[regexp {^spare_(\d+)_([a-z]+)\d+$} $name -> cluster kind]} {
        return [list $cluster $kind]
    }
    return {}
}

proc spare_checks {min_clusters reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set kinds {}
    set masters {}
    foreach {kind master number} $::spare_mix {
        dict set kinds $kind $number
        dict set masters $kind $master
    }

    # spares that a change has used
    set used {}
    if {[info exists ::env(ECO_SPARES_USED)] && $::env(ECO_SPARES_USED) ne ""} {
        set record [open $::env(ECO_SPARES_USED)]
        while {[gets $record line] >= 0} {
            if {[regexp {^\s*(#|$)} $line]} continue
            lassign $line name kind label
            dict set used $name $kind
        }
        close $record
        set unknown {}
        dict for {name kind} $used {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [lindex [spare_kind_of $name] 1] ne $kind || [$inst getMaster] ne [[ord::get_db] findMaster [dict get $masters $kind]]} {
                lappend unknown $name
            }
        }
        check {[dict size $used] && ![llength $unknown]} \
            "spares used by the change are spares of their kind ([dict size $used] from [file tail $::env(ECO_SPARES_USED)], [llength $unknown] not: [lrange $unknown 0 3])"
    }

    # spares by kind, and what is wrong with any of them
    set places {}
    set clusters {}
    set wrong {}
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        incr count
        if {[string match spare_*_tie $name]} continue
        set parsed [spare_kind_of $name]
        if {![llength $parsed]} {
            lappend wrong "$name: not a spare's name"
            continue
        }
        lassign $parsed cluster kind
        if {![dict exists $kinds $kind] || ![string equal [$master getName] [dict get $masters $kind]]} {
            lappend wrong "$name: [$master getName] is not a spare $kind"
            continue
        }
        dict incr clusters "$cluster $kind"
        set free [expr {![dict exists $used $name]}]
        if {$free} {
            dict lappend places $kind [spare_centre $inst]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set net [$iterm getNet]
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend wrong "$name/[$mterm getName]: not on the supply"
                }
                continue
            }
            if {!$free} continue
            if {[$mterm getIoType] eq "INPUT"} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach driver [$net getITerms] {
                        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend wrong "$name/[$mterm getName]: input not tied low"
                }
            } elseif {$net ne "NULL"} {
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads} {
                    lappend wrong "$name/[$mterm getName]: output has $loads loads"
                }
            }
        }
    }
    set cluster_count [llength [lsort -unique [lmap key [dict keys $clusters] {lindex $key 0}]]]
    set short {}
    dict for {key number} $clusters {
        lassign $key cluster kind
        if {$number != [dict get $kinds $kind]} {
            lappend short "cluster $cluster has $number $kind"
        }
    }
    foreach cluster [lsort -unique [lmap key [dict keys $clusters] {lindex $key 0}]] {
        dict for {kind number} $kinds {
            if {![dict exists $clusters "$cluster $kind"]} {
                lappend short "cluster $cluster has no $kind"
            }
        }
    }
    check {$cluster_count >= $min_clusters} "at least $min_clusters spare clusters ($cluster_count, $count cells, [format %.1f $area] um2)"
    check {![llength $short]} "every spare cluster holds the full mix ([llength $short] short: [lrange $short 0 3])"
    check {![llength $wrong]} "[expr {[dict size $used] ? {free } : {}}]spares tied low, unloaded and on the supply ([llength $wrong] wrong: [lrange $wrong 0 3])"

    # reach, kind by kind
    set registers [spare_registers]
    dict for {kind number} $kinds {
        set worst 0
        set worst_name ""
        set spots [expr {[dict exists $places $kind] ? [dict get $places $kind] : {}}]
        dict for {name centre} $registers {
            lassign $centre x y
            set best inf
            foreach spot $spots {
                set d [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
                if {$d < $best} {
                    set best $d
                }
            }
            if {$best > $worst} {
                set worst $best
                set worst_name $name
            }
        }
        set worst_um [expr {$worst / double($dbu)}]
        if {[dict size $used]} {
            check {[llength $spots]} [format "a free spare %s is left (%d)" $kind [llength $spots]]
            puts [format "REPORT reach of the free spares %s: farthest register %.1f um (%s)" $kind $worst_um $worst_name]
        } else {
            check {[llength $spots] && $worst_um <= $reach_um} \
                [format "every register within %.0f um of a spare %s (farthest %.1f um, %s)" $reach_um $kind $worst_um $worst_name]
        }
    }
}
