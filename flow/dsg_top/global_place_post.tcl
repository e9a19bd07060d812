# After global placement: scan chains, then the spare cells
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare clusters: one at each unit that a late change is likely to touch,
# the rest spread over the top's registers in the bands and the crossbar
# channels (plan, section Spare cells)
source [file join [file dirname [info script]] .. common spares.tcl]
place_spares {
    crossbar u_xbar.*
    descriptor_input u_desc_in.*
    map_output u_map.*
    ring_node u_ring.*
} 24
