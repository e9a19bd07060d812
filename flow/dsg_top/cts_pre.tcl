# before the clock tree

set block [ord::get_db_block]

# Clock wires are estimated as M5, where the tree's trunks run, and not at
# the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on one macro tree with the tiles and
# clock them well ahead of their registers. Their clock pins leave the clock
# net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
