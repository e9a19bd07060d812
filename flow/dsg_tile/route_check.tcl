# After detailed routing
# A route that ends with markers is mended up to three times: the nets named
# in the markers lose their wires, are routed globally again, and detailed
# routing runs once more with another seed. Markers came at the bank register
# files' west pins, next to the macros' own M4 rails, where neither this nor
# a whole new route cleared them; barring M5 over that edge at the floorplan
# did. A route that still has markers stops the flow.
set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc route_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

proc marker_nets {report} {
    set file [open $report]
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    close $file
    return $nets
}

set block [ord::get_db_block]
foreach seed {7 13 23} {
    if {![route_markers $report]} break
    set nets [marker_nets $report]
    puts "rerouting [llength $nets] nets with markers: $nets"
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -or_seed $seed -verbose 1
}

set markers [route_markers $report]
if {$markers} {
    error "detailed routing left $markers markers, listed in $report"
}
