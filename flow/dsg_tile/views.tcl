# One view of a routed level: its abstract (VIEW_FILE ending in
# .lef) or its timing model at the one corner that CORNERS names
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set view $::env(VIEW_FILE)

if {[file extension $view] eq ".lef"} {
    write_abstract_lef -bloat_occupied_layers $view
} else {
    # The constraints come without their driving cells, which the model
    # would otherwise count into every arc from an input.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) $view
}
