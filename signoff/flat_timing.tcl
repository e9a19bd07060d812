# Flat timing of the top with its four tiles, one mode and one corner a session

# Inputs come from the environment. TILE_SDC is given in the functional mode
# alone, whose port budgets are checked.
set mode $::env(MODE)
set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set failures {}

set tile_sdc [expr {[info exists ::env(FLAT_TILE_SDC)] ? $::env(FLAT_TILE_SDC) : ""}]
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_TOP_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read '$::env($name)'"
    }
}

# Design
# The tile's own Liberty view is not read, so every tile instance links to
# the tile's netlist.
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design dsg_top

foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} {
        error "$tile is linked to a library cell, not to the tile's netlist"
    }
}

# Parasitics
proc read_parasitics {} {
    foreach tile $::tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    read_spef $::env(FLAT_TOP_SPEF)
}

read_parasitics

# Constraints of the top
# The SDC asks for clock arrivals, after which the timer keeps the nets'
# reduced models, so the parasitics are read again once it has run. Placed
# netlists have no clock tree, and their clocks stay ideal.
set clock_tree_built $::env(CLOCK_TREE_BUILT)
source $::env(FLAT_TOP_SDC)

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top's constraints derate only its own SRAMs. The tiles' macros also
# have typical views alone, so they get the same 10% as in the tile's own
# constraints.
set tile_macros [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $tile_macros
set_timing_derate -cell_delay -late 1.10 $tile_macros
set_timing_derate -cell_check -early 1.10 $tile_macros
set_timing_derate -cell_check -late 1.10 $tile_macros

read_parasitics

# Annotation
# Tie cells and outputs that drive nothing carry no timing, so they are
# counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set idle_drivers 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set cell [get_property [get_property $driver instance] ref_name]
    } else {
        set driver [get_ports $name]
        set cell ""
    }
    set net_pins [get_pins -of_objects [get_nets -of_objects $driver]]
    if {[string match TIE* $cell] || [llength $net_pins] < 2} {
        incr idle_drivers
    } else {
        lappend unannotated $name
    }
}
puts "annotation: [llength $unannotated] timed drivers without parasitics, $idle_drivers tie or unloaded drivers"
foreach name [lrange $unannotated 0 19] {
    puts "  $name"
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] unannotated nets"
}

set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
    }
}
puts "registers without a clock: $unclocked"
if {$unclocked} {
    lappend failures "$unclocked registers without a clock"
}

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "slack: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
if {$setup < 0} {
    lappend failures [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
    lappend failures [format "hold slack %.1f ps" $hold]
}

# Worst endpoints
puts "\nWorst endpoints"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Paths across the tile boundaries
set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]
puts "\nWorst setup paths across a tile boundary"
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $boundary -digits 1
puts "\nWorst hold paths across a tile boundary"
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $boundary -digits 1

# Tile port budgets
if {$tile_sdc eq ""} {
    puts "\nTile port budgets: checked in the functional mode only"
} else {
    # The tile's constraints are read in a bare interpreter in which only the
    # port delays and clock uncertainties are kept. Its budgets count from the
    # mean clock arrival at the tile's registers.
    set tile_ports [lmap pin [get_pins u_tile0/*] {get_property $pin name}]
    set reader [interp create]
    $reader eval [list set ports $tile_ports]
    $reader eval {
        set budgets {}
        set uncertainty {}
        proc unknown {args} {}
        proc source {args} {}
        proc at_mean_arrival {clock} {
            list -clock $clock
        }
        proc get_ports {patterns} {
            set found {}
            foreach pattern $patterns {
                set pattern [string map {[ \\[ ] \\]} $pattern]
                foreach port $::ports {
                    if {[string match $pattern $port]} {
                        lappend found $port
                    }
                }
            }
            return $found
        }
        proc get_clocks {names} {
            return $names
        }
        proc set_clock_uncertainty {args} {
            set side [expr {"-hold" in $args ? "hold" : "setup"}]
            foreach clock [lindex $args end] {
                dict set ::uncertainty $clock $side [lindex $args end-1]
            }
        }
        proc port_delay {direction arguments} {
            set ports [lindex $arguments end]
            set clock ""
            set limit ""
            foreach {option value} [lrange $arguments 0 end-1] {
                switch -- $option {
                    -clock {set clock $value}
                    -max {set limit $value}
                }
            }
            if {$limit eq ""} return
            foreach port $ports {
                dict set ::budgets $port [list $direction $clock $limit]
            }
        }
        proc set_input_delay {args} {
            port_delay input $args
        }
        proc set_output_delay {args} {
            port_delay output $args
        }
    }
    set sdc [open $tile_sdc]
    $reader eval [read $sdc]
    close $sdc
    set budgets [$reader eval {set budgets}]
    set uncertainty [$reader eval {set uncertainty}]
    interp delete $reader

    if {![dict size $budgets]} {
        error "no port budget found in $tile_sdc"
    }

    # Mean clock arrival at each tile's registers, clock gates and macros aside
    proc mean_arrivals {clock} {
        set means {}
        foreach tile $::tiles {
            dict set means $tile 0.0
        }
        if {!$::clock_tree_built} {
            return $means
        }
        set sums {}
        foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
            set tile [lindex [split [get_full_name $pin] /] 0]
            if {$tile ni $::tiles} continue
            set cell [get_property $pin instance]
            if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
            dict lappend sums $tile [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
        foreach tile $::tiles {
            if {![dict exists $sums $tile]} {
                error "$tile has no register on clock $clock"
            }
            set arrivals [dict get $sums $tile]
            dict set means $tile [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        }
        return $means
    }

    # An input's outside delay is its latest arrival after the mean clock
    # arrival. An output's is what its required time leaves of the period. Bits
    # of one bus are reported together, by their worst.
    set exceeded 0
    set worst {}
    set untimed {}
    set latencies {}
    foreach tile $tiles {
        dict for {port budget} $budgets {
            lassign $budget direction clock limit
            if {![dict exists $latencies $clock]} {
                dict set latencies $clock [mean_arrivals $clock]
            }
            set latency [dict get $latencies $clock $tile]
            set pin [get_pins $tile/$port]
            if {$direction eq "input"} {
                set time [get_property $pin arrival_max]
                if {![string is double -strict $time] || $time < -1e20} {
                    lappend untimed $tile/$port
                    continue
                }
                set outside [expr {$time - $latency}]
            } else {
                set time [get_property $pin required_max]
                if {![string is double -strict $time] || $time > 1e20} {
                    lappend untimed $tile/$port
                    continue
                }
                set period [get_property [get_clocks $clock] period]
                set margin [dict get $uncertainty $clock setup]
                set outside [expr {$period + $latency - $margin - $time}]
            }
            if {$outside <= $limit} continue

            incr exceeded
            set bus [list $tile [regsub {\[\d+\]$} $port {}]]
            set bits 1
            if {[dict exists $worst $bus]} {
                lassign [dict get $worst $bus] - - bits seen
                incr bits
                if {$seen >= $outside} {
                    dict set worst $bus [list $direction $limit $bits $seen]
                    continue
                }
            }
            dict set worst $bus [list $direction $limit $bits $outside]
        }
    }

    puts "\nTile ports over their budgets (ps, late side)"
    puts [format "%-8s %-16s %-7s %5s %7s %7s %7s" tile port kind bits budget flat excess]
    dict for {bus entry} $worst {
        lassign $bus tile port
        lassign $entry direction limit bits outside
        puts [format "%-8s %-16s %-7s %5d %7.1f %7.1f %7.1f" $tile $port $direction $bits $limit $outside [expr {$outside - $limit}]]
    }
    puts "ports over budget: $exceeded of [expr {[llength $tiles] * [dict size $budgets]}]"
    puts "ports without a timed path: [llength $untimed]"
    foreach name $untimed {
        puts "  $name"
    }
    if {$exceeded} {
        lappend failures "$exceeded tile ports over budget"
    }
}

# Verdict
if {[llength $failures]} {
    puts "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
