# Scan chains of a netlist, traced from each scan_in port to its scan_out

foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file $::env(NETLIST_FILES) {
    read_verilog $file
}
link_design $::env(TOP)
set block [ord::get_db_block]

# Chain elements behind a net, through buffers and inverters
# Returns {kind instance-or-port inversions} for each scan input, lockup
# latch input and named output port that the net reaches.
proc next_stages {net end_port} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        if {$net eq "NULL"} continue
        foreach term [$net getBTerms] {
            if {[$term getName] eq $end_port} {
                lappend found [list port $end_port $inversions]
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^D[LH]Lx} $master] && $pin eq "D"} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Scan flops of the whole design, the spare flops aside, which are on no
# clock tree and in no chain until a change uses them
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[string match *spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
puts "spare flops: $spare_flops"

# Chains
# A flop's QN inverts, and so does every inverter on the way. A lockup
# latch adds no cycle, since it passes the data in the low phase.
set failures {}
set on_chains 0
set lines {}
for {set chain 0} {$chain < $::env(CHAINS)} {incr chain} {
    set end_port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set inversions 0
    set last "scan_in\[$chain\]"
    while 1 {
        if {$net eq "NULL"} {
            lappend failures "chain $chain: nothing is connected after $last"
            break
        }
        set stages [next_stages $net $end_port]
        if {[llength $stages] != 1} {
            lappend failures "chain $chain: [llength $stages] next stages after $last"
            break
        }
        lassign [lindex $stages 0] kind element count
        incr inversions $count
        if {$kind eq "port"} break

        set last [$element getName]
        if {$kind eq "flop"} {
            incr flops
            incr inversions
            set net [[$element findITerm QN] getNet]
        } else {
            incr latches
            set net [[$element findITerm Q] getNet]
        }
        if {$flops > $scan_flops} {
            lappend failures "chain $chain: loops after $last"
            break
        }
    }
    set parity [expr {$inversions % 2}]
    incr on_chains $flops
    puts [format "chain %2d: %5d flops, %d lockup latches, %s" $chain $flops $latches \
        [expr {$parity ? "inverting" : "not inverting"}]]
    lappend lines [format %08x [expr {($parity << 31) | $flops}]]
}

puts "scan flops: $scan_flops, on the chains: $on_chains"
if {$on_chains != $scan_flops} {
    lappend failures "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "SCAN TRACE FAIL $failure"
    }
    exit 1
}

# One word a chain for the testbench: bit 31 the inversion, bits 30:0 the
# number of flops
set out [open $::env(CHAIN_FILE) w]
puts $out [join $lines \n]
close $out
