# laypnr timing repair of a routed level, run after detailed routing

# The flow repairs nothing after detailed routing. Repair before it runs on
# estimated wires, which left setup misses of about 12 ps at the top that
# only extraction shows. This repair extracts, repairs setup and hold to the
# route's own margins and routes its changes again. Its hold repair pads
# only the paths under the margin: by default it also padded paths that met
# the margin, 450 buffers more in the tile.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -hold_args -hold_missed_only -all_gains

# laypnr's hold repair on parasitics that have been read in already, for
# the round on sign-off's extraction: only the ends under the hold margin,
# spending setup slack down to the setup margin at most
proc repair_hold_on_read_parasitics {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
