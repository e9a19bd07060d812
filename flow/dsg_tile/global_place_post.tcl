# After global placement: scan chains, then the spare cells
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare clusters: one at each unit that a late change is likely to touch,
# the rest spread over the tile's registers (plan, section Spare cells)
source [file join [file dirname [info script]] .. common spares.tcl]
place_spares {
    bank u_bank.*
    sequencer u_seq.*
    pipeline_0 u_pipe0.*
    pipeline_1 u_pipe1.*
    merge u_merge.*
    ring_core_port u_ring.u_core_port.*
} 24
