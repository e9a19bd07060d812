# The bank's read-modify-write loop and the nets of a change on extracted
# wires: setup at a slow corner, hold at a fast one (CORNER)

foreach name {NETLIST_FILE SPEF_FILE SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "loop timing: $name: cannot read '$::env($name)'"
    }
}
set check [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]

foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST_FILE)
link_design dsg_tile

set clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)

# The loop runs from the sum stage's row and powers through both adders back
# to the row, to the forwarded row and to the register files' write data.
set sources [get_pins -of_objects [get_cells {u_bank.sum_row* u_bank.sum_power_*}] -filter "direction == input && name == CLK"]
set ends [concat \
    [get_pins -of_objects [get_cells {u_bank.sum_row* u_bank.written_row*}] -filter "name == D"] \
    [get_pins {u_bank.u_macro*.u_mem/wdata_in*}]]
if {[llength $sources] != 112 || [llength $ends] != 256} {
    error "loop timing: [llength $sources] loop registers and [llength $ends] loop ends, not 112 and 256"
}

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay $::check -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set kind [expr {$check eq "max" ? "setup" : "hold"}]
puts "loop: worst $kind slack [worst_slack -from $sources -to $ends] ps at $::env(CORNER)"
report_checks -path_delay $check -from $sources -to $ends -format full_clock_expanded -fields {cap slew fanout} -digits 1

foreach name [expr {[info exists ::env(LOOP_NETS)] ? $::env(LOOP_NETS) : {}}] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "loop timing: no net $name"
    }
    set pins [get_pins -of_objects $net -filter "direction == output"]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts "net $name: worst $kind slack [worst_slack -through $pins -from $sources -to $ends] ps in the loop, [worst_slack -through $pins] ps on any path, $loads loads"
    if {$loads} {
        report_checks -path_delay $check -through $pins -format full_clock_expanded -fields {cap slew fanout} -digits 1
    }
}
