# after detailed routing: tile clock trim, repair on extracted wires in both
# modes, then hold on an extraction made as sign-off's

# Tile clock trim, on an extraction made as sign-off's. On the layout
# tool's own extraction the trim put every tile within 1 ps of the top's
# mean, and flat timing then read them 4.1 to 5.9 ps before it (run G7).
source [file join [file dirname [info script]] .. common signoff_extraction.tcl]
set trim_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
extract_as_signoff $trim_spef
foreach corner {slow fast} {
    read_spef -corner $corner $trim_spef
}
source [file join [file dirname [info script]] tile_trim.tcl]

# The repair reads the layout tool's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_extracted.spef
}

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

# Ring inputs as flat timing reads them
# Both levels count the ring inputs' -min 0 from the ring_clk register
# nearest the mean arrival. At the top alone that mean is over the top's own
# ring registers; flat, the tiles' ring registers count too, and they stand
# 3 to 6 ps earlier at FF, so flat timing read the top's worst hold,
# ring_in_valid to u_ring.byte_index[2], at 6.7 ps where the top's sign-off
# read 10.2 ps (run REC6). The hold round pads these inputs as if they came
# ring_input_early ps sooner in both modes; their setup has over a
# nanosecond to spare. The committed constraints come back after the round,
# and the routed reports read those.
set ring_input_early 5.0
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival ring_clk] -min [expr {-$ring_input_early}] $ring_in
}
set_mode func

# Hold on sign-off's extraction
source [file join [file dirname [info script]] .. common route_hold.tcl]

foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_in
}
set_mode func
report_hold_by_scene "committed ring inputs"
