# Pin order of a routed level, as a CSV table
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Signal pins by edge
# Positions run from the die's southwest corner: x along the north and south
# edges, y along the east and west edges. The supply pins are straps across
# the die and are left out.
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set pins [$term getBPins]
    if {![llength $pins]} {
        error "pin $name has no shape"
    }
    foreach pin $pins {
        set box [$pin getBBox]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } else {
            error "pin $name at ([$box xMin] [$box yMin]) touches no edge of the die"
        }
        if {$edge in {north south}} {
            set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
        set direction [string tolower [$term getIoType]]
        lappend rows [list $edge $position $name $direction $layer]
    }
}
if {![llength $rows]} {
    error "the database has no signal pins"
}

# Table, edge by edge
set out [open $::env(PIN_FILE) w]
puts $out "edge,index,pin,direction,layer,position_um"
foreach edge {north east south west} {
    set on_edge [lsearch -all -inline -index 0 -exact $rows $edge]
    set index 0
    foreach row [lsort -real -index 1 $on_edge] {
        lassign $row - position name direction layer
        incr index
        puts $out [format "%s,%d,%s,%s,%s,%.3f" $edge $index $name $direction $layer $position]
    }
    puts "$edge: $index pins"
}
close $out
