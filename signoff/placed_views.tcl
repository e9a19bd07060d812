# Netlist and estimated parasitics of a placed level, for flat timing before routing
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
write_verilog $::env(NETLIST_FILE)
