# Hold slack of listed endpoints in the top's own routed session: both
# corners and both modes as the routed repair sets them up, on the
# parasitics that SPEF_FILE names
#
# Inputs, from the environment:
#   SPEF_FILE  extracted parasitics, read for every scene
#   ENDS_FILE  tab-separated lines: a reference slack (ps) and an endpoint pin
#   MODE       func or shift
#   OUT_FILE   tab-separated rows: endpoint, reference, slack, startpoint

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# The functional constraints count their port budgets from the registers
# nearest the mean arrival, so the wires go in before the modes are read.
# The shift scenes only exist once the modes are read, and get them again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
set modes [expr {[info exists ::env(MODES_TCL)] ? $::env(MODES_TCL) : [file join [file dirname [info script]] .. dsg_top modes.tcl]}]
source $modes
foreach scene {shift_slow shift_fast} {
    read_spef -corner $scene $::env(SPEF_FILE)
}

set scene [dict get {func fast shift shift_fast} $::env(MODE)]
set_mode $::env(MODE)
set out [open $::env(OUT_FILE) w]
set ends [open $::env(ENDS_FILE)]
set count 0
while {[gets $ends line] >= 0} {
    lassign [split $line \t] reference end
    set paths [find_timing_paths -path_delay min -to [get_pins $end] -scene $scene]
    if {![llength $paths]} {
        puts $out [join [list $end $reference untimed -] \t]
        continue
    }
    set path [lindex $paths 0]
    puts $out [join [list $end $reference [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]]] \t]
    incr count
}
close $ends
close $out
set_mode func
if {!$count} {
    error "hold endpoints: none of the listed endpoints has a hold path"
}
puts "HOLD ENDPOINTS DONE $count"
