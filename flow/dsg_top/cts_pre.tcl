# before the clock tree

set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree's trunks run, and not at
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each SRAM's clock pin is fed by a clock gate of its own. The tree builder
# would put the gates on one tree with the tiles, well ahead of the SRAMs'
# registers, so they leave the clock net here and join the register tree
# once it is built.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set clock [$gate findITerm CLK]
    lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [[$clock getNet] getName]]
    $clock disconnect
}
puts "Took [llength $::sram_clock_gates] SRAM clock gates off the clock net."
