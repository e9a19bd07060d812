# after detailed routing: tile clock trim, then repair on extracted wires in both modes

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
# sign-off.
source [file join [file dirname [info script]] modes.tcl]
source $::env(ROUTE_REPAIR_TCL)
