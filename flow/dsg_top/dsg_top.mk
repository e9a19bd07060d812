# Top level: synthesis, floorplan, placement, clock tree, routing and GDS,
# with the tiles as hardened blocks

include tools/top.mk

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top picture-top check-top signoff-top

TOP_RTL := $(wildcard rtl/*.v)
TOP_SDC := constraints/dsg_top.func.sdc
TOP_SHIFT_SDC := constraints/dsg_top.shift.sdc

TOP_DIR := $(BUILD)/dsg_top
TOP_NETLIST := $(TOP_DIR)/synth/dsg_top.v
TOP_WORK := $(TOP_DIR)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/dsg_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/dsg_top/base

# Views and GDS of the routed tile, from the tile flow
TOP_TILE_LEF ?= $(BUILD)/dsg_tile/views/dsg_tile.lef
TOP_TILE_LIB ?= $(BUILD)/dsg_tile/views/dsg_tile_ss.lib
TOP_TILE_LIB_FAST ?= $(BUILD)/dsg_tile/views/dsg_tile_ff.lib
TOP_TILE_GDS ?= $(BUILD)/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.gds
TOP_TILE_LATENCY ?= $(BUILD)/dsg_tile/views/dsg_tile_ss.latency

# The flow takes our netlist in place of its own synthesis, so its synthesis
# results are never remade.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dsg_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) TILE_GDS=$(TOP_TILE_GDS) TILE_LATENCY_SS=$(TOP_TILE_LATENCY) \
	LAYOUT_TOOL_TCL=$(TOP_LAYOUT_TOOL_TCL) ROUTE_REPAIR_TCL=$(TOP_ROUTE_REPAIR_TCL) REPAIR_TCL=$(LAYOUT_REPAIR_TCL) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Each stage is redone from the results of the stage before it, which the
# flow must take as given even where they are older than their own inputs.
# $(call top_given,FILES)
top_given = $(foreach file,$(1),-o $(TOP_RESULTS)/$(file))

$(TOP_RESULTS)/%.def: LAYOUT_THREADS := $(TOP_THREADS)

# Synthesis
synth-top: $(TOP_NETLIST)

# The tile's views are built first, so that no stage of the top reads stale
# ones.
$(TOP_DIR)/synth.inputs: $(TOP_TILE_LIB) $(TOP_TILE_LEF) FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LEF) tools/top.mk)

$(TOP_NETLIST): $(TOP_DIR)/synth.inputs
	$(call synthesize_top,$(TOP_SDC),$(TOP_DIR)/synth,$(TOP_TILE_LIB),$(TOP_TILE_LEF))

# Floorplan: outline, keep-out, scan swap, tiles and SRAMs, pins, taps and
# power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.def

$(TOP_DIR)/floorplan.inputs: $(TOP_NETLIST) $(TOP_TILE_LIB_FAST) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST) \
		flow/dsg_top/config.mk flow/dsg_top/floorplan.tcl flow/dsg_top/keepout.tcl flow/dsg_top/scan_swap.tcl \
		flow/dsg_top/macro_place.tcl flow/dsg_top/pins.tcl flow/dsg_top/pdn.tcl flow/dsg_top/fastroute.tcl \
		$(TOP_LAYOUT_TOOL_TCL))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/floorplan.inputs
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

# Global placement, timing driven, with the chains stitched at its end
$(TOP_DIR)/place_gp.inputs: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) flow/dsg_top/scan_stitch.tcl \
		flow/dsg_top/global_place_post.tcl flow/common/spares.tcl)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIR)/place_gp.inputs
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(call top_given,2_floorplan.odb 2_floorplan.sdc) 3_3_place_gp

# Repair and detailed placement, then timing and the crossing's wiring
place-top: $(TOP_RESULTS)/3_place.def $(TOP_REPORTS)/place_timing.txt $(TOP_DIR)/dsg_top_placed.png

$(TOP_DIR)/place.inputs: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/3_3_place_gp.odb)

$(TOP_RESULTS)/3_place.odb: $(TOP_DIR)/place.inputs
	rm -f $(TOP_RESULTS)/3_4_* $(TOP_RESULTS)/3_5_* $(TOP_RESULTS)/3_place.*
	$(TOP_FLOW) $(call top_given,2_floorplan.odb 2_floorplan.sdc 3_3_place_gp.odb) place

$(TOP_DIR)/place_report.inputs: $(TOP_RESULTS)/3_place.odb FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/3_place.odb flow/dsg_top/report_place.tcl flow/dsg_top/crossing_congestion.tcl)

$(TOP_REPORTS)/place_timing.txt: $(TOP_DIR)/place_report.inputs
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/report_place.tcl RUN_LOG_NAME_STEM=place_timing
	$(call failing_paths,$(TOP_FLOW),3_place)

# Floorplan and scan targets, held against the placed top
check-top: $(TOP_RESULTS)/3_place.odb flow/dsg_top/check_floorplan.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Clock tree, balanced against the tiles' insertion delay, then the port
# budgets again and timing repair
cts-top: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/4_cts_timing.txt

$(TOP_DIR)/cts.inputs: $(TOP_RESULTS)/3_place.odb $(TOP_TILE_LATENCY) FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST) $(TOP_TILE_LATENCY) \
		flow/dsg_top/config.mk flow/dsg_top/cts_pre.tcl flow/dsg_top/cts_post.tcl flow/dsg_top/modes.tcl \
		flow/dsg_top/tile_budgets.tcl constraints/dsg_tile.func.sdc flow/common/scan_reorder.tcl flow/dsg_top/clock_arrival.tcl flow/common/memory_clock.tcl \
		flow/common/port_trim.tcl $(LAYOUT_REPAIR_TCL))

$(TOP_RESULTS)/4_cts.odb: $(TOP_DIR)/cts.inputs
	rm -f $(TOP_RESULTS)/4_*
	$(TOP_FLOW) $(call top_given,3_place.odb 3_place.sdc) cts

# Global route with repair, detailed route up to M7 and filler cells
route-top: $(TOP_RESULTS)/5_route.odb $(TOP_REPORTS)/5_route_timing.txt

$(TOP_DIR)/route.inputs: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/4_cts.odb $(TOP_SDC) $(TOP_SHIFT_SDC) flow/dsg_top/config.mk flow/dsg_top/modes.tcl flow/dsg_top/tile_budgets.tcl \
		constraints/dsg_tile.func.sdc flow/dsg_top/grt_post.tcl flow/common/port_trim.tcl flow/dsg_top/crossing_congestion.tcl \
		flow/dsg_top/route_repair.tcl flow/common/route_hold.tcl flow/common/signoff_extraction.tcl flow/common/extract_openroad.tcl flow/dsg_top/tile_trim.tcl flow/dsg_top/clock_arrival.tcl $(TOP_TILE_LATENCY) \
		$(TOP_ROUTE_REPAIR_TCL) $(LAYOUT_REPAIR_TCL))

$(TOP_RESULTS)/5_route.odb: $(TOP_DIR)/route.inputs
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/route.guide
	$(TOP_FLOW) $(call top_given,4_cts.odb 4_cts.sdc) route

# Final database, DEF, netlist and the GDS merged with the tile's
final-top: $(TOP_RESULTS)/6_final.gds $(TOP_REPORTS)/6_final_timing.txt $(TOP_REPORTS)/5_1_grt_mix.txt $(TOP_REPORTS)/6_final_mix.txt

$(TOP_DIR)/final.inputs: $(TOP_RESULTS)/5_route.odb $(TOP_TILE_GDS) FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/5_route.odb $(TOP_TILE_GDS) flow/dsg_top/config.mk flow/dsg_top/final_pre.tcl)

$(TOP_RESULTS)/6_final.gds: $(TOP_DIR)/final.inputs
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_FLOW) $(call top_given,5_route.odb 5_route.sdc) finish

# The final DEF comes from the finishing step, without the keep-out's
# routing obstructions, and not from the database.
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds ;

# Threshold mix and cell area by group of a saved stage
$(TOP_REPORTS)/%_mix.txt: $(TOP_RESULTS)/%.odb flow/reports/cell_mix.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/reports/cell_mix.tcl RUN_LOG_NAME_STEM=$*_mix STAGE=$* | grep "^CELL MIX" > $@
	cat $@

# Timing, skew and the tiles' clock arrival after the tree and after routing
.PRECIOUS: $(TOP_DIR)/%_report.inputs

$(TOP_DIR)/%_report.inputs: $(TOP_RESULTS)/%.odb FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/$*.odb flow/dsg_top/report_stage.tcl flow/common/signoff_extraction.tcl flow/common/extract_openroad.tcl)

$(TOP_REPORTS)/%_timing.txt: $(TOP_DIR)/%_report.inputs
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/report_stage.tcl RUN_LOG_NAME_STEM=$*_timing STAGE=$*

# Pictures of the placed and the routed top
picture-top: $(TOP_DIR)/dsg_top_routed.png

TOP_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram_256x128.lef $(TOP_TILE_LEF)

$(TOP_DIR)/picture_placed.inputs: $(TOP_RESULTS)/3_place.def FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/3_place.def $(TOP_TILE_LEF) flow/dsg_top/picture.tcl)

$(TOP_DIR)/dsg_top_placed.png: $(TOP_DIR)/picture_placed.inputs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$@ \
		openroad -exit flow/dsg_top/picture.tcl

$(TOP_DIR)/picture_routed.inputs: $(TOP_RESULTS)/6_final.def FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/6_final.def $(TOP_TILE_LEF) flow/dsg_top/picture.tcl)

$(TOP_DIR)/dsg_top_routed.png: $(TOP_DIR)/picture_routed.inputs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_RESULTS)/6_final.def IMAGE_FILE=$@ \
		openroad -exit flow/dsg_top/picture.tcl

# Sign-off of the routed top, after the tile's own run on the same GDS. It
# reads the routed tile's views at every corner, the typical one included,
# which the top's layout does not need and so does not build.
signoff-top: final-top views-tile $(TOP_RESULTS)/6_final.def
	signoff run signoff/dsg_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dsg_top
