# Top level: synthesis, floorplan and placement, with the tiles as hardened blocks

include tools/top.mk

.PHONY: synth-top floorplan-top place-top picture-top check-top

TOP_RTL := $(wildcard rtl/*.v)
TOP_SDC := constraints/dsg_top.func.sdc

TOP_DIR := $(BUILD)/dsg_top
TOP_NETLIST := $(TOP_DIR)/synth/dsg_top.v
TOP_WORK := $(TOP_DIR)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/dsg_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/dsg_top/base

# Views of the placed tile, from the tile flow
TOP_TILE_LEF ?= $(BUILD)/dsg_tile/views/dsg_tile.lef
TOP_TILE_LIB ?= $(BUILD)/dsg_tile/views/dsg_tile_ss.lib
TOP_TILE_LIB_FAST ?= $(BUILD)/dsg_tile/views/dsg_tile_ff.lib

# The flow takes our netlist in place of its own synthesis, so its synthesis
# results are never remade.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dsg_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/%.def: LAYOUT_THREADS := $(TOP_THREADS)

# Synthesis
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LEF) tools/top.mk
	$(call synthesize_top,$(TOP_SDC),$(TOP_DIR)/synth,$(TOP_TILE_LIB),$(TOP_TILE_LEF))

# Floorplan: outline, keep-out, scan swap, tiles and SRAMs, pins, taps and
# power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.def

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LIB_FAST) flow/dsg_top/config.mk \
		flow/dsg_top/floorplan.tcl flow/dsg_top/keepout.tcl flow/dsg_top/scan_swap.tcl \
		flow/dsg_top/macro_place.tcl flow/dsg_top/pins.tcl flow/dsg_top/pdn.tcl
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

# Global placement, timing driven, with the chains stitched at its end
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/dsg_top/scan_stitch.tcl
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) 3_3_place_gp

# Repair and detailed placement, then timing and the crossing's wiring
place-top: $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/place_timing.txt picture-top

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) place

$(TOP_REPORTS)/place_timing.txt: $(TOP_RESULTS)/3_place.odb flow/dsg_top/report_place.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/report_place.tcl RUN_LOG_NAME_STEM=place_timing
	$(call failing_paths,$(TOP_FLOW),3_place)

# Floorplan and scan targets, held against the placed top
check-top: $(TOP_RESULTS)/3_place.odb flow/dsg_top/check_placed.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

# Picture of the placed top
picture-top: $(TOP_DIR)/dsg_top_placed.png

TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(TOP_TILE_LEF)

$(TOP_DIR)/dsg_top_placed.png: $(TOP_RESULTS)/3_place.def flow/dsg_top/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ openroad -exit flow/dsg_top/picture.tcl
