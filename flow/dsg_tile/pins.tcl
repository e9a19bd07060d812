# Tile pins by interface, as placed at R0 in the southwest of the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Ports of one bus or name, in bit order
proc ports_of {pattern} {
    set names [lmap term [[ord::get_db_block] getBTerms] {$term getName}]
    return [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
}

# One row of pins along the north or east edge, from a start point on it
proc place_row {edge layer start step names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set position $start
    foreach name $names {
        if {$edge eq "north"} {
            place_pin -pin_name $name -layer $layer -location [list $position $die_top] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $die_right $position] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# Four tracks between neighbouring pins on M4 and M5
set pitch 0.192

set bank_left 1e9
set bank_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set bank_left [expr {min($bank_left, [$box xMin] / double($dbu))}]
    set bank_right [expr {max($bank_right, [$box xMax] / double($dbu))}]
}

# Spokes and status, on the north edge above the east strip. The other tiles
# are mirrored copies, so these pins meet the crossbar at the crossing of the
# channels in every one of them.
set spokes [concat tile_done contrib_valid [ports_of {contrib_data*}] [ports_of {contrib_credit*}] \
    bank_valid [ports_of {bank_data*}]]
place_row north M5 [expr {$bank_right + 1.0}] $pitch $spokes

# Drain, on the north edge just west of the bank register files, where the
# bank logic reads them
set drain [concat drain_start drain_valid [ports_of {drain_data*}]]
set drain_start [expr {$bank_left - 3.0 - [llength $drain] * $pitch}]
place_row north M5 $drain_start $pitch $drain

# Broadcast, on the north edge over the pipelines. The beats come from the
# west band along the horizontal channel.
set broadcast [concat bcast_ready bcast_valid [ports_of {bcast_data*}]]
place_row north M5 10.0 $pitch $broadcast

# Clocks and reset, on the east edge at the northeast corner, one micron apart
place_row east M4 [expr {$die_top - 1.0}] -1.0 {clk rst_n ring_clk}

# Ring, scan and identity, on the east edge below the clocks
set east [concat ring_in_valid [ports_of {ring_in_data*}] ring_in_rst_n \
    ring_out_valid [ports_of {ring_out_data*}] ring_out_rst_n \
    scan_en [ports_of {scan_in*}] [ports_of {scan_out*}] [ports_of {tile_id*}]]
place_row east M4 [expr {$die_top - 5.0}] -$pitch $east
