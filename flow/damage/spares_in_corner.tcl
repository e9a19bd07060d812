# Bad input for the floorplan checks: every spare cell moved to the core's
# lower left corner, in memory only. The spare reach must fail.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setLocation [$core xMin] [$core yMin]
        incr moved
    }
}
puts "damage: $moved spare cells moved to the core's lower left corner"
