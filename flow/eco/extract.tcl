# Netlist and extracted wires of a changed database, for the tap trials
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
