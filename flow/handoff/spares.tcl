# Spare cells of a routed level, as a CSV table
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares that a metal-only change has used, with the change's cell
set used {}
if {[info exists ::env(ECO_SPARES_USED)] && $::env(ECO_SPARES_USED) ne ""} {
    set record [open $::env(ECO_SPARES_USED)]
    while {[gets $record line] >= 0} {
        if {![regexp {^\s*(#|$)} $line]} {
            dict set used [lindex $line 0] [lindex $line 2]
        }
    }
    close $record
}

set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z]+)\d*$} $name -> cluster kind]} continue
    set box [$inst getBBox]
    lappend rows [list $cluster $name $kind [[$inst getMaster] getName] \
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] \
        [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]]
}
if {![llength $rows]} {
    error "no spare cell in [$block getName]"
}

set file [open $::env(SPARE_FILE) w]
puts $file "cluster,instance,kind,cell,x_um,y_um,used_by"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $file [join $row ,]
}
close $file
puts "[llength $rows] spare cells written to $::env(SPARE_FILE), [dict size $used] of them used"
