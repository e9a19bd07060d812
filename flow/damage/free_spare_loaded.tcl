# Bad input for the floorplan checks of a level, changed or not: the output of one
# free spare inverter, the first by name, joined to a register's data input
# in memory only. The free spares' tie and load test must fail.
set block [ord::get_db_block]
# Without a change, every spare is free.
set used {}
if {[info exists ::env(ECO_SPARES_USED)] && $::env(ECO_SPARES_USED) ne ""} {
    set record [open $::env(ECO_SPARES_USED)]
    while {[gets $record line] >= 0} {
        if {![regexp {^\s*(#|$)} $line]} {
            lappend used [lindex $line 0]
        }
    }
    close $record
}

set spare ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^spare_\d+_inv\d+$} [$inst getName]] && [$inst getName] ni $used} {
        set spare $inst
        break
    }
}
if {$spare eq ""} {
    error "damage: no free spare inverter"
}
# Spares and their nets are dont_touch, which blocks any change of connection.
$spare setDoNotTouch 0
set output [[$spare findITerm Y] getNet]
if {$output eq "NULL"} {
    set output [odb::dbNet_create $block damage_spare_output]
    [$spare findITerm Y] connect $output
}
$output setDoNotTouch 0
set load [[$block findInst {u_bank.busy_flag$_SDFF_PP0_}] findITerm SI]
[$load getInst] setDoNotTouch 0
[$load getNet] setDoNotTouch 0
$load disconnect
$load connect $output
puts "damage: free spare [$spare getName] now drives u_bank.busy_flag\$_SDFF_PP0_/SI"
