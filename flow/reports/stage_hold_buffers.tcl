# Hold buffers of one saved stage (STAGE), each with the pins it drives
set out [open $::env(OUT_FILE) w]
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set loads {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [$bterm getName]
        }
    }
    puts $out [join [list $::env(STAGE) $name [[$inst getMaster] getName] [join $loads ,]] \t]
    incr count
}
close $out
puts "STAGE HOLD BUFFERS $::env(STAGE) $count"
