# Clock nets from each register of a routed level up to its clock port
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set out [open $::env(OUT_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    set nets {}
    while {$net ne "NULL" && [llength $nets] < 30} {
        lappend nets [$net getName]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    puts $out "[$inst getName]\t[join $nets ,]"
}
close $out
