# Tile port budgets for the top's repair
# The top sees each tile through its timing view, which asks far less of
# the top's side of a path than the tile's port budget allows, so repair left
# the top's part of some tile inputs 50 to 80 ps longer from run to run. Each
# tile input therefore gets a maximum delay from its launching register's
# clock pin: the port budget less 60 ps, the most that the top register's
# clock was seen to stand after the tile's mean (plan, section Clocks and
# constraints). Sign-off reads none of this; flat timing checks the budgets.
set clock_allowance 60

set reader [interp create -safe]
$reader eval {
    set budgets {}
    proc unknown {args} {}
    proc get_ports {patterns} {
        return $patterns
    }
    set output_budgets {}
    proc port_budget {list arguments} {
        set limit ""
        foreach {option value} [lrange $arguments 0 end-1] {
            if {$option eq "-max"} {
                set limit $value
            }
        }
        if {$limit ne ""} {
            foreach port [lindex $arguments end] {
                lappend ::$list $port $limit
            }
        }
    }
    proc set_input_delay {args} {
        port_budget budgets $args
    }
    proc set_output_delay {args} {
        port_budget output_budgets $args
    }
}
set constraints [open $::env(TILE_SDC_FILE)]
$reader eval [read $constraints]
close $constraints
set budgets [$reader eval {set budgets}]
set output_budgets [$reader eval {set output_budgets}]
interp delete $reader

# A maximum delay to the tile's pin keeps the setup time of the tile's timing
# view there, which holds the tile's own clock tree (-78 ps on a credit
# input), so each bound is set once, its required time read back, and set
# again less that setup time.
set bounds {}
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    foreach {pattern limit} $budgets {
        # Scan inputs start at the top's own scan pins, whose input delay
        # counts from the clock tree, so a bound that ignores the clock tree
        # cannot describe them. Their top part is a wire from the pin.
        if {![string is double -strict $limit] || [string match scan_* $pattern]} continue
        set pins [get_pins -quiet $tile/$pattern]
        if {![llength $pins]} {
            error "tile budget for $pattern matches no pin of $tile"
        }
        foreach pin $pins {
            set bound [expr {$limit - $clock_allowance}]
            set_max_delay $bound -ignore_clock_latency -to $pin
            lappend bounds $pin $bound
        }
    }
}

set bounded 0
foreach {pin bound} $bounds {
    set required [get_property $pin required_max]
    if {![string is double -strict $required] || abs($required) > 1e20} continue
    set_max_delay [expr {2 * $bound - $required}] -ignore_clock_latency -to $pin
    incr bounded
}
puts "bounded $bounded of [expr {[llength $bounds] / 2}] tile input pins by their budgets"

# Tile outputs
# A path through a tile output starts at the tile's clock pin, with the
# view's clock-to-output arc, which holds the tile's own tree and part, and
# ends at a top register, whose setup the bound keeps. The bound is that arc
# plus the output budget and the 27 ps of setup uncertainty that the budget
# counts as the tile's, less 40 ps, the most that the tile's mean was seen
# to stand after the capturing register's early clock. Ring outputs have a
# quarter period and are left alone.
set output_allowance 40
set uncertainty 27
set bounded 0
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    set clock_arrival [get_property [get_pins $tile/clk] arrival_max_rise]
    foreach {pattern limit} $output_budgets {
        if {![string is double -strict $limit] || [string match scan_* $pattern] || [string match ring_* $pattern]} continue
        set pins [get_pins -quiet $tile/$pattern]
        if {![llength $pins]} {
            error "tile budget for $pattern matches no pin of $tile"
        }
        foreach pin $pins {
            set arrival [get_property $pin arrival_max]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
            set arc [expr {$arrival - $clock_arrival}]
            set_max_delay [expr {$arc + $limit + $uncertainty - $output_allowance}] -ignore_clock_latency -through $pin
            incr bounded
        }
    }
}
puts "bounded $bounded tile output pins by their budgets"
