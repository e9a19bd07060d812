# Before the clock tree
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree's trunks run. The
# platform's clock value is almost three times M5's resistance.
set_wire_rc -clock -layer M5

# Memory clock gates
# Each memory clock pin is fed by a clock gate of its own. The tree builder
# would treat the gates as sinks and clock the memories one gate delay after
# the registers that talk to them, so the gates leave the core clock net here
# and are hung beside leaves of the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
            }
            if {[[$gate findITerm CLK] getNet] ne $clock_net} {
                error "[$gate getName] is not on the core clock net"
            }
            lappend ::memory_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName]]
            [$gate findITerm CLK] disconnect
        }
    }
}
puts "Memory clock gates taken off clk: [llength $::memory_gates]"
