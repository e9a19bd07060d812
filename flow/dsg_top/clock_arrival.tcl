# Clock arrivals for the tile clock balance

proc read_tile_latency {file} {
    set latency {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line clock late middle early
        dict set latency $clock [list $late $early]
    }
    close $channel
    return $latency
}

proc top_mean_arrival {clock side} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc pin_arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}
