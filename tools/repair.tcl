# laypnr's timing repairs before routing, after the tree and at global
# routing, in place of the flow's repair_timing_helper
#
# Setup repair runs only where an end misses SETUP_SLACK_MARGIN. Asked for a
# margin that every end already met, it still resized 3,268 cells of the
# tile at global routing in release 1.2, most of them to a faster
# threshold. Hold repair pads only the ends under HOLD_SLACK_MARGIN: without
# -hold_missed_only it padded every end under 0 once one end missed the
# margin, 39 surplus buffers at the top in release 1.2.
proc repair_timing_helper {args} {
    set options {}
    append_env_var options SETUP_MOVE_SEQUENCE -sequence 1
    append_env_var options TNS_END_PERCENT -repair_tns 1
    append_env_var options SKIP_PIN_SWAP -skip_pin_swap 0
    append_env_var options SKIP_GATE_CLONING -skip_gate_cloning 0
    append_env_var options SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
    append_env_var options SKIP_LAST_GASP -skip_last_gasp 0
    append_env_var options SKIP_VT_SWAP -skip_vt_swap 0
    append_env_var options MATCH_CELL_FOOTPRINT -match_cell_footprint 0
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set hold_margin $::env(HOLD_SLACK_MARGIN)

    set worst [worst_slack -max]
    if {$worst < $setup_margin} {
        log_cmd repair_timing -setup -setup_margin $setup_margin {*}$options {*}$args -verbose
    } else {
        puts [format "Setup repair left out: worst setup slack %.1f, margin %.1f" $worst $setup_margin]
    }
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only \
        {*}$options {*}$args -verbose
}
