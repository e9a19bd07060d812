# Tile macros, as placed at R0 in the southwest of the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Instances of one macro, in order of their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Macro pins lie on M4 and are reached along its tracks, so a macro's y is
# moved to the nearest place, down or up, that puts its pins on them.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set ::m4_origin [lindex $m4_tracks 0]
set ::m4_pitch [expr {[lindex $m4_tracks 1] - $::m4_origin}]
proc on_m4_track {master y direction} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set box [$mterm getBBox]
    set pin [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {round($y * $dbu)}]
    set off [expr {($y + $pin - $::m4_origin) % $::m4_pitch}]
    if {$direction eq "down"} {
        set y [expr {$y - $off}]
    } elseif {$off} {
        set y [expr {$y + $::m4_pitch - $off}]
    }
    return [expr {$y / double($dbu)}]
}

# Stacked macros stand four rows apart, so that their power grids and halos
# do not meet.
set stack_gap 1.08

# Bank register files, stacked in the northeast beside the spokes, with their
# pins on the west edge facing the bank logic. A strip of 17.28 um stays east
# of them for the spoke and ring registers and the clock pins. Its rows are
# 15.28 um wide after the halo, which is enough to get taps.
set east_strip 17.28
set top $core_top
foreach bank [macros_of fakeregfile_128x64] {
    set master [$bank getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_right - $east_strip - $width}]
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    set y [on_m4_track $master [expr {$top - $height}] down]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    set top [expr {$y - $stack_gap}]

    # The register file's M4 rails start 24 nm east of its pins, in the same
    # tracks as some of them, and its M4 obstruction only 0.1 um in. The
    # router dropped vias from M5 into that gap and left spacing markers
    # against the rails, so M5 is barred over the pin edge and every pin is
    # reached along its M4 track from the west.
    set box [$bank getBBox]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [$box xMin] [$box yMin] [expr {[$box xMin] + [ord::microns_to_dbu 0.3]}] [$box yMax]
}

# Slope tables, stacked on the west edge from the southwest corner, pipeline 0
# first. They are mirrored so that their pins face east into their pipelines.
set bottom $core_bottom
foreach slope [macros_of fakeram7_256x32] {
    set master [$slope getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [on_m4_track $master $bottom up]
    place_macro -macro_name [$slope getName] -location [list $core_left $y] -orientation MY -exact
    $slope setPlacementStatus FIRM
    set bottom [expr {$y + $height + $stack_gap}]
}
