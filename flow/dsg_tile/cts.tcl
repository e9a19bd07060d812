# Before the clock tree
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree's trunks run. The
# platform's clock value is almost three times M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder would put the slope tables and bank register files on a
# branch of their own and clock them well before the registers that talk to
# them. Their clock pins leave the core clock net here and are hung on leaves
# of the register tree after it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "Macro clock pins taken off clk: [llength $::macro_clock_pins]"
