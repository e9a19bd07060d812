# dsg_top layout settings, by stage of the flow

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = dsg_top
export DESIGN_NICKNAME = dsg_top
export PLATFORM        = asap7

# libraries
# The synthesized netlist mixes three thresholds. The first named gives the
# taps, ties and fillers.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# TILE_LEF, TILE_LIB, TILE_LIB_FAST and TILE_GDS are the routed tile's views,
# which the Makefile passes in.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(TILE_LIB_FAST)

# DFFHQx4 has no scan twin, and clock gates come only from their wrapper.
# The platform sets this list after us, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# synthesis
# The netlist comes from our own synthesis. The Makefile copies it to
# 1_2_yosys.v, and the SDC to 1_2_yosys.sdc, before each run.
export SDC_FILE = $(PROJECT_DIR)/constraints/dsg_top.func.sdc

# floorplan
# Across, the outline holds the two tile columns (80.68 um each) with the
# 12 um channel between them, and a band of about 40 um on each side for the
# top's SRAMs: 40 + 80.68 + 12 + 80.68 + 40 = 253.4 um. Up, the two tile rows
# (117.18 um each) and their channel take 246.4 um, which leaves about 4 um at
# each edge for the top's own rows. The square outline is rounded up to 941
# rows of 0.27 um (254.07 um), and the core keeps four rows clear of each
# edge for the pins.
export DIE_AREA  = 0 0 254.07 254.07
export CORE_AREA = 1.08 1.08 252.99 252.99

export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Rows stop 1 um short of every macro, which leaves room for the pin wires of
# the SRAMs and the tiles. The macro step would otherwise keep cells 10 um off
# the macros, which closes the 12 um channels that are meant for the crossbar.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO  = 1.0 1.0

export PDN_TCL      = $(TOP_FLOW_DIR)/pdn.tcl

# routing layers
# Signals stay below M8, which carries the main grid with M9.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
# The crossbar's cells stay close to the spokes at a density of 0.70. At 0.60
# they spread along the horizontal channel, where global routing found twice
# the crowding, and at 0.45 and 0.85 global routing failed.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.70
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place_post.tcl

# clock tree
# The tree is balanced against the tiles' insertion delay, which their timing
# views give. Repair waits for POST_CTS_TCL, which first reads the
# constraints of both modes again so that the port budgets follow the tree.
# The flow unsets SDC_FILE by then, so the hooks find the constraints under
# names of their own.
# The tiles' clock pins are balanced on the placement estimate of the top's
# wires, and extraction makes the top's registers later against the tiles'
# pins than that estimate does. After routing the trim sets each tile's
# delay buffers again on extracted wires (tile_trim.tcl), which moves a tile
# by up to 10 ps either way. Release 1.1 measured the shift at 12 to 21 ps
# and the balance asked for 20 ps more, but in release 1.4 the tiles then
# stood 13.5 to 14.0 ps after the top's mean before the trim, and the trim,
# with every delay buffer at its fastest threshold, left them 6 ps late. The
# balance now asks for 6 ps, which puts the tiles near the middle of the
# trim's reach.
export TILE_CLOCK_EXTRACTION_SHIFT = 6
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export TOP_SHIFT_SDC_FILE     = $(PROJECT_DIR)/constraints/dsg_top.shift.sdc
export TILE_SDC_FILE          = $(PROJECT_DIR)/constraints/dsg_tile.func.sdc

# Without a bound on skew the tree builder spends skew on timing. The bound
# stays under the 30 ps that sign-off allows at the port registers. Only the
# root nets get the wider clock rule, because doubled spacing on half the
# tree took tracks that the crossing of the channels lacks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -apply_ndr root_only

# Hold repair before routing pads only the paths that miss by over 5 ps on
# estimated wires. In release 1.0 a third of the top's hold buffers, added
# there, were not needed on the extracted layout. The last repair runs on
# the routed top's extracted wires and pads only the paths under its margin
# of 10 ps beyond the 8 ps uncertainty. Release 1.0 signed off with 5.9 ps
# of hold slack, which stays the floor. Sign-off read the top's hold 1.1 ps
# under this repair's final figure in run H7 and 3.2 ps under it in run H9
# (4.3 against 7.5 ps, on chain links between gated crossbar branches), so
# the margin is the floor and that difference, rounded up.
export HOLD_SLACK_MARGIN = -5

# Setup is repaired to 20 ps beyond the 27 ps uncertainty after the tree and
# at global routing, and to 20 ps on extracted wires after detailed routing.
# At 888.9 ps the margins were 55 and 80 ps, above release 1.0's 70.3 ps of
# signed-off slack. At 800 ps release 1.4's top kept 8 to 16 ps on its worst
# paths (map_ready to the read row, the crossbar queues to their output,
# the scan inputs), and hold repair may spend setup slack only down to these
# margins, so margins above what the top can reach would stop it.
export SETUP_SLACK_MARGIN = 20

# global route
# Global routing repairs timing again, in both modes.
export FASTROUTE_TCL         = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl

# detailed route
# The router's own repair on extracted wires, in both modes, which the tool
# layer passes in as ROUTE_REPAIR_TCL, then a last hold round on an
# extraction made as sign-off's (flow/common/route_hold.tcl), which ends at
# sign-off's figure. The flow clears HOLD_SLACK_MARGIN at this stage, so
# the repairs get the margin under a name of its own.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
# At 800 ps the hold target is 10 ps at sign-off. With a margin of 11 ps
# the round ended at 10.4 ps on the descriptor SRAM's inputs and sign-off
# read 9.6 ps there (run G7), so the margin is 12 ps.
export ROUTE_HOLD_MARGIN     = 12

export ROUTE_SETUP_MARGIN    = 20

# finishing
# The GDS takes in the routed tile. The SRAMs, the tile's ones included, have
# no layout of their own.
export ADDITIONAL_GDS       = $(TILE_GDS)
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
