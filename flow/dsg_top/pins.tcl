# top-level pins

# The flow sources this file inside a procedure, so the values that
# place_along reads are declared global.
global die pin_pitch

set block [ord::get_db_block]
set die [$block getDieArea]

# Pins stand four tracks apart, on M4 at the west and east edges and on M5 at
# the north and south edges.
set pin_pitch 0.192

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc boxes_of {block master} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
        }
    }
    return [lsort -real -index 1 $boxes]
}

# Places the pins in order along one edge, from start towards north or east,
# each on the nearest track of its layer.
proc place_along {edge start names} {
    global die pin_pitch
    if {$edge in {west east}} {
        set layer M4
        set size {0.240 0.024}
    } else {
        set layer M5
        set size {0.024 0.240}
    }
    set offset 0.012
    set step 0.048
    set position [expr {$offset + round(($start - $offset) / $step) * $step}]
    foreach name $names {
        switch $edge {
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $pin_pitch}]
    }
}

# descriptor link
# The pins stand on the west edge just below the descriptor queue, next to the
# input unit that writes it.
set desc [concat [bus desc_data 64] desc_valid desc_ready]
lassign [lindex [boxes_of $block fakeram7_64x256] 0] - queue_south
place_along west [expr {$queue_south - 1.0 - [llength $desc] * $pin_pitch}] $desc

# map link, centred in the gap between the two map SRAMs
set map [concat map_ready map_valid map_last [bus map_data 128]]
lassign [boxes_of $block fakeram_256x128] lower upper
set gap_centre [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
place_along east [expr {$gap_centre - [llength $map] * $pin_pitch / 2}] $map

# clock and reset, on the north edge beside the PLL keep-out
set keepout_west [ord::dbu_to_microns [$die xMax]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout_west [ord::dbu_to_microns [$box xMin]]
    }
}
place_along north [expr {$keepout_west - 2.0}] {rst_n clk}

# ring and scan, on the south edge centred on the vertical channel
set south [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] \
    scan_en [bus scan_in 20] [bus scan_out 20] \
    ring_out_valid [bus ring_out_data 8]]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_along south [expr {$centre_x - [llength $south] * $pin_pitch / 2}] $south
