# after the outline and rows are made

set flow_dir [file dirname [info script]]

# The layout tool's own settings, which the database keeps for every later
# stage
source $::env(LAYOUT_TOOL_TCL)

source $flow_dir/keepout.tcl
source $flow_dir/scan_swap.tcl
