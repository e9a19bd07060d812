# Checks of the tile after global placement, for CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# Constraints
if {![check_setup -verbose]} {
    error "check_setup found unconstrained ports or endpoints, or unclocked registers"
}

# Macros and cells. The cells are legalized here, in memory only, because
# both checks need them on their rows.
detailed_placement
check_placement -verbose

# Supplies
check_power_grid -net VDD
check_power_grid -net VSS
