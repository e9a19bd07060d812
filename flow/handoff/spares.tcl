# Spare cells of a routed level, as a CSV table
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_([a-z]+)\d*$} $name -> cluster kind]} continue
    set box [$inst getBBox]
    lappend rows [list $cluster $name $kind [[$inst getMaster] getName] \
        [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]]]
}
if {![llength $rows]} {
    error "no spare cell in [$block getName]"
}

set file [open $::env(SPARE_FILE) w]
puts $file "cluster,instance,kind,cell,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
    puts $file [join $row ,]
}
close $file
puts "[llength $rows] spare cells written to $::env(SPARE_FILE)"
