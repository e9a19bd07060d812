# after detailed routing: tile clock trim, repair on extracted wires in both
# modes, then hold on an extraction made as sign-off's

# Tile clock trim
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_extracted.spef
}
source [file join [file dirname [info script]] tile_trim.tcl]

# Repair
# The constraints are read after extraction, so that the port budgets count
# from the registers nearest to the mean arrival on extracted wires, as in
# sign-off. The shift scenes exist only from here on, so they read the
# parasitics now; until the repair extracts again they would see no wires.
source [file join [file dirname [info script]] modes.tcl]
foreach scene {shift_slow shift_fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_extracted.spef
}
source $::env(ROUTE_REPAIR_TCL)

# Hold on sign-off's extraction
source [file join [file dirname [info script]] .. common route_hold.tcl]
