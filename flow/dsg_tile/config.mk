# dsg_tile layout settings, by stage of the flow

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME     = dsg_tile
export DESIGN_NICKNAME = dsg_tile
export PLATFORM        = asap7

# libraries
# The synthesized netlist mixes three thresholds. The first named gives the
# taps, ties and fillers.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and clock gates come only from their wrapper.
# The platform sets this list after us, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# synthesis
# The netlist comes from our own synthesis. The Makefile copies it to
# 1_2_yosys.v, and the SDC to 1_2_yosys.sdc, before each run.
export SDC_FILE = $(PROJECT_DIR)/constraints/dsg_tile.func.sdc

# floorplan
# Starting utilization is 54%. Synthesis gives 3,287 um2 of cells, and the
# scan swap adds 395 um2 (5,416 flops at 0.073 um2 each). The four macros take
# 1,264 um2 by their LEF, so the core needs (3,287 + 395 + 1,264) / 0.54 =
# 9,159 um2. The tile keeps the 117 um height of the top's tile rows: 434
# rows of 0.27 um, two of them a margin for the pins at each edge, leave a
# core 116.10 um high. The width follows as 9,159 / 116.10 = 78.89 um, which
# is 1,461 sites of 0.054 um (78.894 um), and the die adds the same 0.54 um
# margin at each side.
export DIE_AREA  = 0 0 79.974 117.18
export CORE_AREA = 0.54 0.54 79.434 116.64

export POST_FLOORPLAN_TCL   = $(TILE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(TILE_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TILE_FLOW_DIR)/pins.tcl

# Rows stop 2 um short of every macro, which leaves the router room for the
# 212 pins along a register file's edge.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# Signals route on M2 to M6. The top routes over the tile on M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# place
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW_DIR)/global_place_post.tcl

# cts
# The tree builder spends the skew limit on timing, and routing adds about
# 5 ps, so the limit is 15 ps for the 19 ps that the tile's tree may have.
# Clusters of at most 12 sinks left the routed tree 16.3 ps wide, where the
# builder's own clusters of up to 57 left 20.5 ps. The flow drops SDC_FILE
# before this stage, so the hooks get both modes' constraints under names of
# their own.
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 15 -sink_clustering_size 12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_repair.tcl
export TILE_SDC_FILE          = $(SDC_FILE)
export TILE_SHIFT_SDC_FILE    = $(PROJECT_DIR)/constraints/dsg_tile.shift.sdc

# Hold repair before routing pads only the paths that miss by over 5 ps on
# estimated wires. In release 1.0 a third of the tile's hold buffers, added
# there, were not needed on the extracted layout. The repair after detailed
# routing, on extracted wires, then pads only the paths under its margin of
# 11 ps beyond the 8 ps uncertainty, and a last round pads to the same
# margin on an extraction made as sign-off's, where the repair's own
# extraction had read the tile's hold 1.4 ps better (10.5 against 9.6 ps).
# Release 1.2 signed off with 10.5 ps of hold slack, which stays the floor.
export HOLD_SLACK_MARGIN = -5
export ROUTE_HOLD_MARGIN = 11

# Setup is repaired to 20 ps beyond the 27 ps uncertainty after the tree
# and at global routing, and to 20 ps on extracted wires after detailed
# routing, where hold repair takes some of it. The last hold round, on
# sign-off's extraction, may spend setup slack down to the same 20 ps. At
# 800 ps the first routed tile kept 19 ps, and a margin of 57 ps (release
# 1.4's, at 888.9 ps) stopped the hold round at 9.2 ps on input paths whose
# setup slack was 31 ps. Flat timing reads the tile's paths about 2 ps worse
# than the tile alone.
export SETUP_SLACK_MARGIN = 20
export ROUTE_SETUP_MARGIN = 20

# route
# Global routing repairs timing again, in both modes, and the port
# registers' leaves are trimmed again on the global routes. The router's own
# repair on extracted wires after detailed routing, which the
# tool layer passes in as ROUTE_REPAIR_TCL.
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW_DIR)/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/route_repair.tcl

# views
# The top times the tile at SS, TT and FF. Each model is written in a
# session that loads only its own corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
