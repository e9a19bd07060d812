# Bad input for the floorplan checks: one scan link that runs through a hold
# cell is cut behind it, in memory only. The hold cell then drives a net of
# its own with no load, and the next flop's SI is left undriven, so the
# chain follower must report a chain that does not reach its scan output.
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set cut $inst
            break
        }
    }
    if {$cut ne ""} break
}
if {$cut eq ""} {
    error "damage: no hold cell drives an SI pin"
}
set loose [odb::dbNet_create $block damage_loose]
[$cut findITerm Y] disconnect
[$cut findITerm Y] connect $loose
puts "damage: the scan link behind hold cell [$cut getName] is cut"
