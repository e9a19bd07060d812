# Worst hold path to each padded pin, with each hold buffer's delay on it
#
# Environment:
#   LIBERTY_FILES  cell and macro views of the corner
#   ODB_FILE       routed database of the level
#   SPEF_FILE      extracted parasitics of the corner
#   SDC_FILE       constraints of the mode
#   MODE, CORNER   names written into each row
#   OUT_FILE       tab-separated rows: mode, corner, pin, endpoint,
#                  startpoint, slack, then buffer=delay for each hold
#                  buffer on the path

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

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

# First pin behind each chain of hold buffers
set padded {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend todo $load
            } else {
                dict set padded "[$load getName]/[[$iterm getMTerm] getName]" 1
            }
        }
        foreach bterm [$net getBTerms] {
            dict set padded [$bterm getName] 1
        }
    }
}

set out [open $::env(OUT_FILE) w]
foreach end [lsort [dict keys $padded]] {
    set object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set paths [sta::find_timing_paths -to $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        set paths [sta::find_timing_paths -through $object -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        puts $out [join [list $::env(MODE) $::env(CORNER) $end - - untimed] \t]
        continue
    }
    set path [lindex $paths 0]
    set row [list $::env(MODE) $::env(CORNER) $end [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [format %.2f [get_property $path slack]]]

    # A hold buffer adds the time from its input pin to the next pin's input
    set entered ""
    set name ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set direction [get_property $pin direction]
        if {$direction ne "input"} continue
        set arrival [get_property $point arrival]
        if {$entered ne ""} {
            lappend row "$name=[format %.2f [expr {$arrival - $entered}]]"
            set entered ""
        }
        if {[is_hold_buffer $inst]} {
            set entered $arrival
            set name [$inst getName]
        }
    }
    puts $out [join $row \t]
}
close $out
puts "HOLD STAGE DELAYS DONE"
