# laypnr timing repair of the routed top, run after detailed routing

# The flow repairs nothing after detailed routing. The hold buffers that
# global routing adds on port and SRAM paths left setup misses of about
# 12 ps that only extraction shows. This repair extracts, repairs setup and
# hold and routes its changes again.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_margin $::env(ROUTE_HOLD_MARGIN)
