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

# TILE_LEF, TILE_LIB and TILE_LIB_FAST are the placed tile's views, which the
# Makefile passes in.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fakeram.*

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
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_stitch.tcl
