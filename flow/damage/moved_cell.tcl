# Bad input for the layout digest: one placed standard cell moved by one site
# in memory. Its wires stay where they were, so only the cells section changes.
set block [ord::get_db_block]

# First placed standard cell by name, the same one in every build
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {$moved eq "" || [string compare [$inst getName] [$moved getName]] < 0} {
        set moved $inst
    }
}
if {$moved eq ""} {
    error "damage: no placed standard cell"
}

# One site to the right
lassign [$moved getLocation] x y
set step [[[$moved getMaster] getSite] getWidth]
$moved setLocation [expr {$x + $step}] $y
puts "damage: cell [$moved getName] ([[$moved getMaster] getName]) moved by one site from $x $y to [expr {$x + $step}] $y"
