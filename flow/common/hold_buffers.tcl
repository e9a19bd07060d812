# Hold buffers of a routed level, each traced forward to the first pin that
# is not a hold buffer, with the worst hold path to that pin in one mode and
# corner. Run once for each mode and corner; hold_classes.py joins the runs.
#
# Inputs, from the environment:
#   LIBERTY_FILES  cell and macro views of the corner
#   ODB_FILE       routed database of the level
#   SPEF_FILE      extracted parasitics of the corner
#   SDC_FILE       constraints of the mode, read as sign-off reads them
#   MODE, CORNER   names written into each row
#   OUT_FILE       tab-separated rows, one for each padded endpoint

suppress_message STA 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# Hold buffers carry the name that the repair gives them
proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Pins reached from a hold buffer's output through hold buffers only
proc endpoints_of {inst} {
    set found {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend todo $load
            } else {
                lappend found "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Buffers of each endpoint; a buffer that reaches several endpoints counts
# a share at each
set buffer_count 0
array set share {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr buffer_count
    set ends [lsort -unique [endpoints_of $inst]]
    if {![llength $ends]} {
        error "hold buffer [$inst getName] reaches no pin"
    }
    foreach end $ends {
        if {![info exists share($end)]} {
            set share($end) 0.0
        }
        set share($end) [expr {$share($end) + 1.0 / [llength $ends]}]
    }
}
puts "hold buffers: $buffer_count"
puts "padded endpoints: [array size share]"

# Worst hold path to each padded pin. The padding is the delay from the
# first hold buffer's input on that path to the padded pin; slack less
# padding is what the check would read with the buffers taken out and the
# driver's wire left as it is.
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return "-"
    }
    return [get_name $clock]
}

set out [open $::env(OUT_FILE) w]
puts $out [join {mode corner pin buffers endpoint startpoint launch capture slack_ps padding_ps unpadded_ps} \t]
set missing 0
foreach end [lsort [array names share]] {
    if {[string first / $end] < 0} {
        set object [get_ports $end]
    } else {
        set object [get_pins $end]
    }
    set target [get_full_name $object]
    # A buffer in front of a gate is judged by the worst path through it
    set paths [sta::find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        set paths [sta::find_timing_paths -through $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        incr missing
        puts $out [join [list $::env(MODE) $::env(CORNER) $end [format %.2f $share($end)] - - - - untimed 0 untimed] \t]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set padding 0.0
    set first ""
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {$name eq $target} {
            if {$first ne ""} {
                set padding [expr {[get_property $point arrival] - $first}]
            }
            break
        }
        if {$first ne "" || [$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[is_hold_buffer $inst] && [get_property $pin direction] eq "input"} {
            set first [get_property $point arrival]
        }
    }
    puts $out [join [list $::env(MODE) $::env(CORNER) $end [format %.2f $share($end)] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [format %.2f $slack] [format %.2f $padding] [format %.2f [expr {$slack - $padding}]]] \t]
}
close $out
puts "endpoints without a hold path: $missing"
puts "HOLD BUFFERS DONE"
