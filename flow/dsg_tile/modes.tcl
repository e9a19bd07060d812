# Hold cells
# The platform bars every xp cell, the hold buffers among them, and repair
# then pads with plain buffers: a BUFx2 gives 13 ps at FF where an HB4xp67
# gives 34 ps. Release 1.0 padded memory inputs, which need about 50 ps at
# FF, with up to six buffers each.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# Both modes for repair
# The functional constraints come first, read after the tree so that the
# port budgets count from its mean arrival. Shift mode gets its own slow and
# fast scenes, so that repair also mends hold on the paths from each QN to
# the next SI and on paths between the two clock trees, which one tester
# clock drives in shift. The functional mode stays the mode of commands.
set ::clock_tree_built 1
read_sdc -mode func $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

# Each mode holds scan_en still, so no repair would see the slew on its
# buffer tree, which sign-off checks (0.325 ns against 0.32 on one run). It
# is left free in the functional mode, where it has no budget and times
# nothing.
unset_case_analysis [get_ports scan_en]

read_sdc -mode shift $::env(TILE_SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Repairs before routing change only what misses its margin (tool layer)
source $::env(REPAIR_TCL)
