# PLL keep-out, 36 x 36 um at the northeast corner

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set size [ord::microns_to_dbu 36.0]
set x0 [expr {[$die xMax] - $size}]
set y0 [expr {[$die yMax] - $size}]
set x1 [$die xMax]
set y1 [$die yMax]

# no cells
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# no signal wires or grid shapes below M8
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# Rows that reach into the keep-out are cut back to its west edge, so that no
# tap, filler or rail is put inside it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box xMax] <= $x0} continue

    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($x0 - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}
