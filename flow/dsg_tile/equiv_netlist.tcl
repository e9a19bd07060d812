# Netlist of the placed tile for the equivalence check
read_db $::env(ODB_FILE)

# The RTL ties the scan outputs low, so they are taken off this copy
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog $::env(NETLIST_FILE)
