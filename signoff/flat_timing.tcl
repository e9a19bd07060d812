# Flat timing of the top with its four tiles, one mode and one corner a session

# Inputs come from the environment. The tile's port budgets are those of
# FLAT_TILE_SDC, the tile's constraints of the same mode. SS sessions compare
# the late side of the budgets and FF sessions the early side.
set mode $::env(MODE)
set corner $::env(CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set failures {}

foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_TOP_SDC FLAT_TILE_SDC} {
    if {![file readable $::env($name)]} {
        error "$name: cannot read '$::env($name)'"
    }
}
set tile_sdc $::env(FLAT_TILE_SDC)
set parts_csv $::env(FLAT_PARTS_CSV)

switch -- $corner {
    SS {set side late}
    FF {set side early}
    default {error "no budget side is compared at corner $corner"}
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

# Spare flops have their clock pins tied low until a change uses them.
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        if {[string match spare_* [get_name [get_property $pin instance]]]} {
            incr spare_flops
        } else {
            incr unclocked
        }
    }
}
puts "registers without a clock: $unclocked, and $spare_flops spare flops"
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
# The tile's constraints are read in a bare interpreter that keeps the clock
# ports, constant ports, uncertainties and port delays. A command that it
# does not know fails the check, so that no budget is skipped unseen.
set tile_ports {}
foreach pin [get_pins u_tile0/*] {
    dict set tile_ports [get_property $pin name] [get_property $pin direction]
}
set reader [interp create]
$reader eval [list set ports $tile_ports]
$reader eval {
    set budgets {}
    set uncertainty {}
    set clock_ports {}
    set constant_ports {}
    set clocks {}

    # Queries of cells, pins, nets and registers only feed exceptions, which set
    # no port budget.
    foreach command {set_timing_derate set_load set_driving_cell set_max_delay set_min_delay
            set_false_path set_multicycle_path set_max_transition set_max_capacitance
            set_max_fanout set_input_transition get_lib_cells get_cells get_pins get_nets all_registers} {
        proc $command {args} {}
    }
    proc unknown {args} {
        error "unparsed command: [string range $args 0 79]"
    }
    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} {
            error "unparsed source of $file"
        }
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -reference_pin mean
    }
    proc get_ports {patterns} {
        set found {}
        foreach pattern $patterns {
            set pattern [string map {[ \\[ ] \\]} $pattern]
            set matched 0
            dict for {port direction} $::ports {
                if {[string match $pattern $port]} {
                    lappend found $port
                    set matched 1
                }
            }
            if {!$matched} {
                error "get_ports $pattern matches no tile port"
            }
        }
        return $found
    }
    proc all_inputs {} {
        dict keys [dict filter $::ports value input]
    }
    proc all_outputs {} {
        dict keys [dict filter $::ports value output]
    }
    proc get_clocks {names} {
        return $names
    }
    proc all_clocks {} {
        return $::clocks
    }
    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        lappend ::clocks $name
        lappend ::clock_ports {*}[lindex $args end]
    }
    proc set_case_analysis {value ports} {
        lappend ::constant_ports {*}$ports
    }
    proc set_clock_uncertainty {args} {
        set sides {}
        foreach {option side} {-setup setup -hold hold} {
            if {$option in $args} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {setup hold}
        }
        foreach clock [lindex $args end] {
            foreach side $sides {
                dict set ::uncertainty $clock $side [lindex $args end-1]
            }
        }
    }
    proc port_delay {direction arguments} {
        set clock ""
        set reference edge
        set sides {}
        set values {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -glob -- $word {
                -clock {set clock [lindex $arguments [incr index]]}
                -reference_pin {set reference [lindex $arguments [incr index]]}
                -max {lappend sides late}
                -min {lappend sides early}
                -* {
                    if {![string is double -strict $word]} {
                        error "unparsed option $word of set_${direction}_delay"
                    }
                    lappend values $word
                }
                default {lappend values $word}
            }
        }
        lassign $values delay ports
        if {$clock eq "" || [llength $values] != 2 || ![string is double -strict $delay]} {
            error "unparsed set_${direction}_delay $arguments"
        }
        if {![llength $sides]} {
            set sides {late early}
        }
        foreach port $ports {
            if {[dict get $::ports $port] ne $direction} {
                error "set_${direction}_delay on $port, which is an [dict get $::ports $port]"
            }
            foreach side $sides {
                dict set ::budgets $port $side [list $direction $clock $reference $delay]
            }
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
set unread [catch {$reader eval [read $sdc]} message]
close $sdc
if {$unread} {
    puts "\nTile port budgets: cannot read $tile_sdc: $message"
    lappend failures "tile port budgets unread"
    puts "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
    exit 1
}
foreach name {budgets uncertainty clock_ports constant_ports} {
    set $name [$reader eval [list set $name]]
}
interp delete $reader

# Every port but the clocks and the constants needs both budgets.
set unbudgeted {}
dict for {port direction} $tile_ports {
    if {$port in $clock_ports || $port in $constant_ports} continue
    foreach budget_side {late early} {
        if {![dict exists $budgets $port $budget_side]} {
            lappend unbudgeted "$port ($budget_side)"
        }
    }
}
if {[llength $unbudgeted]} {
    puts "\nports without a budget in $tile_sdc: [llength $unbudgeted]"
    foreach name $unbudgeted {
        puts "  $name"
    }
    lappend failures "[llength $unbudgeted] tile port budgets missing"
}

# Mean clock arrival at the registers of each tile and of the top itself
# Clock gates and macros are left out, as the budgets' reference leaves
# them out. Arrivals are midway between early and late.
proc mean_arrivals {clock} {
    set means {}
    foreach place [list {*}$::tiles top] {
        dict set means $place 0.0
    }
    if {!$::clock_tree_built} {
        return $means
    }
    set sums {}
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        set place [lindex [split [get_full_name $pin] /] 0]
        if {$place ni $::tiles} {
            set place top
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        dict lappend sums $place [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    foreach place [dict keys $means] {
        if {![dict exists $sums $place]} {
            error "$place has no register on clock $clock"
        }
        set arrivals [dict get $sums $place]
        dict set means $place [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

set latencies {}
dict for {port entry} $budgets {
    dict for {budget_side budget} $entry {
        set clock [lindex $budget 1]
        if {[dict exists $latencies $clock]} continue
        if {![llength [get_clocks -quiet $clock]]} {
            error "the tile's budget clock $clock is not a clock of the top"
        }
        foreach uncertainty_side {setup hold} {
            if {![dict exists $uncertainty $clock $uncertainty_side]} {
                error "$tile_sdc gives $clock no $uncertainty_side uncertainty"
            }
        }
        dict set latencies $clock [mean_arrivals $clock]
    }
}

puts "\nMean clock arrival at the registers, $corner (ps)"
puts [format "%-9s %-8s %7s %7s %7s" clock tile tile top offset]
dict for {clock means} $latencies {
    set top_mean [dict get $means top]
    foreach tile $tiles {
        set tile_mean [dict get $means $tile]
        puts [format "%-9s %-8s %7.1f %7.1f %7.1f" $clock $tile $tile_mean $top_mean [expr {$tile_mean - $top_mean}]]
    }
}

# Flat figures in the budgets' own terms
# The late side at SS and the early side at FF, each counted from the mean
# arrival M of the tile's registers on the budget's clock, with period T and
# the tile's uncertainties U. A and R are the arrival and required time at
# the tile's pin on a flat path:
#   late input     A - M                   must not exceed the -max delay
#   late output    T + M - U(setup) - R    must not exceed the -max delay
#   early input    A - M                   must not be below the -min delay
#   early output   M + U(hold) - R         must not be below the -min delay
# An output delay -min X asks the outside for a hold of -X at the port, so the
# early output figure is the outside's hold requirement with its sign turned.
# The budgets' derivation puts the wire between the tile and the top's cells
# outside, so an input is taken at its first cell in the tile and an output
# at its last.
set path_delay [expr {$side eq "late" ? "max" : "min"}]

# Paths of a report
# Reports are read as text, because the timer's path objects stop working
# after about a thousand path ends in one session.
set number {(-?[0-9]+\.[0-9]+)}
set pin_line "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\\S+)\\)\$"
set clock_line "^\\s*$number\\s+$number\\s+clock (\\S+) \\((?:rise|fall) edge\\)\$"

proc read_paths {text} {
    set paths {}
    set path {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: } $line]} {
            set path [dict create points {} launch_clock "" capture_clock ""]
            set section header
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set path end $name
        } elseif {$section eq "header" && [regexp {^\s+Delay\s+Time\s+Description} $line]} {
            set section data
        } elseif {$section eq "data"} {
            if {[regexp $::clock_line $line -> - - clock]} {
                dict set path launch_clock $clock
            } elseif {[regexp $::pin_line $line -> - time pin cell]} {
                dict lappend path points [list $pin $time $cell]
            } elseif {[regexp "^\\s*$::number\\s+data arrival time" $line]} {
                set section required
            } elseif {![regexp {^-*$} $line]
                    && ![regexp "^\\s*$::number\\s+$::number\\s+(\[\\^v\]\\s+)?(clock network delay|clock source latency|input external delay)" $line]} {
                error "unparsed line of a path report: $line"
            }
        } elseif {$section eq "required"} {
            if {[regexp $::clock_line $line -> - time clock]} {
                dict set path capture_clock $clock
                dict set path edge $time
                dict set path capture 0.0
            } elseif {[regexp "^\\s*$::number\\s+$::number\\s+clock network delay" $line -> - time]} {
                dict set path capture [expr {$time - [dict get $path edge]}]
            } elseif {[regexp "^\\s*$::number\\s+data required time" $line -> time]} {
                if {![dict exists $path required]} {
                    dict set path required $time
                }
            } elseif {[regexp "^\\s*$::number\\s+slack \\(" $line -> slack]} {
                dict set path slack $slack
                lappend paths $path
                set section ""
            }
        }
    }
    return $paths
}

# Parts of one path
# Launch is the clock arrival at the launching register, or the arrival at
# a top port. A step between two pins counts in the tile when both lie in it,
# in the hold buffers when it crosses one of the top's, and in the top
# otherwise, so the wires that cross the boundary count in the top. Hold
# buffers are the buffers that the layout's hold repair adds, which it names
# holdN.
proc path_parts {tile direction path} {
    set points [dict get $path points]
    lassign [lindex $points 0] start launch
    set parts [dict create launch $launch top 0.0 hold 0.0 tile 0.0 hold_buffers 0 start $start pin ""]
    set previous_pin $start
    set previous_time $launch
    set previous_inside [string match $tile/* $start]
    foreach point [lrange $points 1 end] {
        lassign $point pin time cell
        set inside [string match $tile/* $pin]
        set instance [file dirname $pin]
        if {$inside && $previous_inside} {
            set part tile
        } elseif {$instance eq [file dirname $previous_pin] && [regexp {^hold\d+$} $instance]
                && [string match BUF* $cell]} {
            set part hold
            dict incr parts hold_buffers
        } else {
            set part top
        }
        dict set parts $part [expr {[dict get $parts $part] + $time - $previous_time}]

        # the pin that stands for the port
        if {[dict get $parts pin] eq ""} {
            if {$direction eq "input" && $inside && !$previous_inside} {
                dict set parts pin $pin
                dict set parts at $time
            } elseif {$direction eq "output" && !$inside && $previous_inside} {
                dict set parts pin $previous_pin
                dict set parts at $previous_time
            }
        }
        set previous_pin $pin
        set previous_time $time
        set previous_inside $inside
    }
    return $parts
}

# Clocks that share the edges of each budget clock
# In shift mode one tester clock drives both clock ports, so a path that the
# top launches or captures on the other clock still meets the budget's edge.
set aligned_clocks {}
foreach clock [dict keys $latencies] {
    set budget_clock [get_clocks $clock]
    foreach other [all_clocks] {
        if {[get_property $other period] == [get_property $budget_clock period]
                && [$other waveform] eq [$budget_clock waveform]} {
            dict lappend aligned_clocks $clock [get_property $other name]
        }
    }
}

# Worst flat path through a tile pin
# One path a transition for each endpoint is read. The top's end of the path
# must be on the budget's clock or on one that shares its edges, or the path
# is counted apart. So is a path bounded by a maximum delay, which has no
# clock at its ends.
proc worst_path {tile port direction clock latency} {
    with_output_to_variable text {
        report_checks -through [get_pins $tile/$port] -path_delay $::path_delay \
            -group_path_count 10000 -endpoint_path_count 2 -digits 3 -fields {input_pin}
    }
    set worst ""
    set other_clocks {}
    foreach path [read_paths $text] {
        set launch_clock [dict get $path launch_clock]
        set capture_clock [dict get $path capture_clock]
        set outer_clock [expr {$direction eq "input" ? $launch_clock : $capture_clock}]
        if {$launch_clock eq "" || $capture_clock eq "" || $outer_clock ni [dict get $::aligned_clocks $clock]} {
            dict set other_clocks "[expr {$launch_clock eq "" ? "none" : $launch_clock}] to\
                [expr {$capture_clock eq "" ? "none" : $capture_clock}]" 1
            continue
        }
        set parts [path_parts $tile $direction $path]
        if {[dict get $parts pin] eq ""} {
            error "a path through $tile/$port does not cross the tile's boundary"
        }
        set at [dict get $parts at]
        set slack [dict get $path slack]
        if {$direction eq "input"} {
            set figure [expr {$at - $latency}]
        } elseif {$::side eq "late"} {
            set period [get_property [get_clocks $clock] period]
            set figure [expr {$period + $latency - [dict get $::uncertainty $clock setup] - ($at + $slack)}]
        } else {
            set figure [expr {$latency + [dict get $::uncertainty $clock hold] - ($at - $slack)}]
        }
        if {$worst eq "" || ($::side eq "late" ? $figure > [dict get $worst figure] : $figure < [dict get $worst figure])} {
            set check [expr {[dict get $path required] - [dict get $path edge] - [dict get $path capture]}]
            set worst [dict merge $parts [dict create figure $figure end [dict get $path end] \
                edge [dict get $path edge] capture [dict get $path capture] check $check slack $slack]]
        }
    }
    if {$worst eq ""} {
        return [dict create other_clocks [dict keys $other_clocks]]
    }
    return $worst
}

# Ports that have no path on purpose
# tile_id is tied to a constant in the top, and the bank does not read
# bank_data[25:24] (the bin's low bits, fixed by the owning bank).
set pathless_ports {tile_id[0] tile_id[1] bank_data[24] bank_data[25]}

# Every bit
set compared 0
set exceeded 0
set worst {}
set untimed {}
set pathless {}
# In shift mode the constraints cut hold from registers to the functional D
# pins of scan flops (constraints, shift mode), so a functional port has no
# hold path there. Its early side is compared in func mode; scan ports are
# compared in both.
set shift_cut {}
# In func mode the constraints cut both checks at the SI pins and at the scan
# outputs, so a scan port has no path there. It is compared in shift.
set func_cut {}
foreach tile $tiles {
    dict for {port entry} $budgets {
        if {![dict exists $entry $side]} continue
        lassign [dict get $entry $side] direction clock reference limit
        set latency [expr {$reference eq "mean" ? [dict get $latencies $clock $tile] : 0.0}]
        set found [worst_path $tile $port $direction $clock $latency]
        if {![dict exists $found figure]} {
            set clocks [dict get $found other_clocks]
            if {[llength $clocks]} {
                lappend untimed "$tile/$port (timed only from [join $clocks {, }])"
            } elseif {$port in $pathless_ports} {
                lappend pathless $tile/$port
            } elseif {$mode eq "shift" && $side eq "early" && ![string match scan_* $port]} {
                lappend shift_cut $tile/$port
            } elseif {$mode eq "func" && [string match scan_* $port]} {
                lappend func_cut $tile/$port
            } else {
                lappend untimed $tile/$port
            }
            continue
        }
        set figure [dict get $found figure]
        set excess [expr {$side eq "late" ? $figure - $limit : $limit - $figure}]
        set over [expr {$excess > 0}]
        incr compared
        incr exceeded $over

        set bus [list $tile [regsub {\[\d+\]$} $port {}]]
        set record [dict merge $found [dict create direction $direction clock $clock latency $latency \
            limit $limit port $port excess $excess bits 1 over $over]]
        if {[dict exists $worst $bus]} {
            set known [dict get $worst $bus]
            dict set record bits [expr {[dict get $known bits] + 1}]
            dict set record over [expr {[dict get $known over] + $over}]
            if {$excess <= [dict get $known excess]} {
                dict set known bits [dict get $record bits]
                dict set known over [dict get $record over]
                set record $known
            }
        }
        dict set worst $bus $record
    }
}

# Parts table
set csv [open $parts_csv w]
puts $csv [join {mode corner side tile bus direction clock bits over worst_bit start end \
    launch_ps top_ps hold_ps tile_ps hold_buffers edge_ps capture_ps check_ps slack_ps \
    mean_ps budget_ps flat_ps excess_ps} ,]

if {$side eq "late"} {
    puts "\nTile port budgets, $mode $corner, late side (setup) against the -max delays (ps)"
    puts "The early side is compared in the FF session."
} else {
    puts "\nTile port budgets, $mode $corner, early side (hold) against the -min delays (ps)"
    puts "The late side is compared in the SS session."
}
puts "Each bus shows its worst bit and the path that gives that bit its figure."
puts "Arrival is launch + top + hold + tile, required is edge + capture + check,"
puts "with top the outside of the tile less the hold buffers, and check the"
puts "setup or hold time, uncertainty and pessimism removed. Excess is how far"
puts "the flat figure lies beyond the budget."
puts [format "%-8s %-15s %-3s %4s %4s %-17s %6s %6s %6s %6s %7s %6s %6s %6s %6s %6s %6s" \
    tile bus dir bits over "worst bit" launch top hold tile capture check slack mean budget flat excess]
dict for {bus entry} $worst {
    lassign $bus tile name
    set row [list $mode $corner $side $tile $name]
    foreach key {direction clock bits over port start end} {
        lappend row [dict get $entry $key]
    }
    foreach key {launch top hold tile} {
        lappend row [format %.1f [dict get $entry $key]]
    }
    lappend row [dict get $entry hold_buffers]
    foreach key {edge capture check slack latency limit figure excess} {
        lappend row [format %.1f [dict get $entry $key]]
    }
    puts $csv [join $row ,]

    set values [lmap key {launch top hold tile capture check slack latency limit figure excess} {dict get $entry $key}]
    puts [format "%-8s %-15s %-3s %4d %4d %-17s %6.1f %6.1f %6.1f %6.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
        $tile $name [string range [dict get $entry direction] 0 2] [dict get $entry bits] [dict get $entry over] \
        [dict get $entry port] {*}$values]
}
close $csv
puts "parts table: $parts_csv"

puts "ports over budget ($side side): $exceeded of $compared compared"
puts "ports without a timed path on their budget's clock: [llength $untimed], and [llength $pathless] listed as having none"
if {[llength $func_cut]} {
    puts "scan ports whose paths the func mode cuts, compared in shift mode: [llength $func_cut]"
}
if {[llength $shift_cut]} {
    puts "functional ports whose hold the shift mode cuts, compared in func mode: [llength $shift_cut]"
}
foreach name $untimed {
    puts "  $name"
}
if {$exceeded} {
    lappend failures "$exceeded tile ports over budget ($side side)"
}
if {[llength $untimed]} {
    lappend failures "[llength $untimed] tile ports without a timed path"
}

# Verdict
if {[llength $failures]} {
    puts "FLAT TIMING FAIL $mode $corner: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
