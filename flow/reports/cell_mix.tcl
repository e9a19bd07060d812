# Threshold mix and cell area by group of one saved stage (STAGE), spares apart
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set mix {R 0 L 0 SL 0}
set slvt_area 0.0
set groups {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* $name]} {
        set group spares
    } elseif {[string match hold* $name]} {
        set group hold
    } elseif {[string match clkbuf* $name] || [string match clkdelay_* $name] || [string match *_feed $name] || [string match *clk_delay* $name]} {
        set group clock
    } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} {
        set group sequential
    } else {
        set group logic
    }
    dict set groups $group [expr {([dict exists $groups $group] ? [dict get $groups $group] : 0.0) + $area}]
    dict incr counts $group
    if {$group eq "spares"} continue
    dict incr mix $flavour
    if {$flavour eq "SL"} {
        set slvt_area [expr {$slvt_area + $area}]
    }
}
set cells [tcl::mathop::+ {*}[dict values $mix]]
set line [format "%s: %d cells, R %d, L %d, SL %d (%.1f%%, %.1f um2)" $::env(STAGE) $cells \
    [dict get $mix R] [dict get $mix L] [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / $cells}] $slvt_area]
dict for {group area} $groups {
    append line [format "; %s %.1f um2 (%d)" $group $area [dict get $counts $group]]
}
puts "CELL MIX $line"
