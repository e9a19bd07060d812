# After detailed routing: the route's markers, repair on extracted wires in
# both modes, then hold on an extraction made as sign-off's

source [file join [file dirname [info script]] route_check.tcl]

# The constraints are read after extraction, so that the port budgets count
# from the register nearest to the mean arrival on extracted wires, as in
# sign-off. Read on the global route's estimate, they took a register 6 ps
# off the mean at FF, and a scan input signed off 4 ps above its floor.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_extracted.spef
}
source [file join [file dirname [info script]] modes.tcl]
foreach scene {shift_slow shift_fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_2_route_extracted.spef
}
source $::env(ROUTE_REPAIR_TCL)

# Hold on sign-off's extraction, as at the top: the repair above read the
# tile's hold 1.4 ps better than sign-off did
source [file join [file dirname [info script]] .. common route_hold.tcl]
