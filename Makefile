# Diffuse-scatter generator: synthesis and layout

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile signoff-tile place equiv-tile \
	ci ci-tile picture-tile FORCE
.DELETE_ON_ERROR:

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp holding a hash of its inputs' names and
# contents, and the stamp is rewritten only when that hash changes. A stage
# removes only its own files, because make keeps the file list that it read
# at its start, and the flow is told that the stage's inputs are up to date.
# $(call content_stamp,STAMP,FILES)
content_stamp = mkdir -p $(dir $(1)) && ls $(2) > /dev/null && { echo $(sort $(2)); cat $(sort $(2)); } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

FORCE:

# Scatter tile
TILE_RTL := $(wildcard rtl/*.v)
TILE_SDC := constraints/dsg_tile.func.sdc
TILE_SHIFT_SDC := constraints/dsg_tile.shift.sdc
TILE_VT := RVT LVT SLVT
TILE_MACROS := fakeram7_256x32 fakeregfile_128x64

TILE_DIR := $(BUILD)/dsg_tile
TILE_NETLIST := $(TILE_DIR)/synth/dsg_tile.v
TILE_WORK := $(TILE_DIR)/flow
TILE_RESULTS := $(TILE_WORK)/results/asap7/dsg_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dsg_tile/base

# The flow takes our netlist in place of its own synthesis, so its synthesis
# results are never remade.
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dsg_tile/config.mk WORK_HOME=$(TILE_WORK) NUM_CORES=$(LAYOUT_THREADS) \
	ROUTE_REPAIR_TCL=$(LAYOUT_ROUTE_REPAIR_TCL) REPAIR_TCL=$(LAYOUT_REPAIR_TCL) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# Synthesis
synth-tile: $(TILE_NETLIST)

$(TILE_DIR)/synth.inputs: FORCE
	@$(call content_stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)

$(TILE_NETLIST): $(TILE_DIR)/synth.inputs
	$(call synthesize,dsg_tile,$(TILE_SDC),$(TILE_DIR)/synth,$(TILE_VT),$(TILE_MACROS))
	cat $(TILE_DIR)/synth/counts.txt

# Floorplan: outline, scan swap, macros, pins, taps and power grid
floorplan-tile: $(TILE_RESULTS)/2_floorplan.def

$(TILE_DIR)/floorplan.inputs: $(TILE_NETLIST) FORCE
	@$(call content_stamp,$@,$(TILE_NETLIST) $(TILE_SDC) flow/dsg_tile/config.mk flow/dsg_tile/scan_swap.tcl \
		flow/dsg_tile/macro_place.tcl flow/dsg_tile/pins.tcl flow/dsg_tile/pdn.tcl)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_DIR)/floorplan.inputs
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/1_* $(TILE_RESULTS)/2_*
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) floorplan

# Global placement, timing driven, with the chains stitched at its end
$(TILE_DIR)/place_gp.inputs: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/2_floorplan.odb $(TILE_SDC) flow/dsg_tile/scan_stitch.tcl \
		flow/dsg_tile/global_place_post.tcl flow/common/spares.tcl)

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_DIR)/place_gp.inputs
	rm -f $(TILE_RESULTS)/3_*
	$(TILE_FLOW) 3_3_place_gp

# Repair and detailed placement
place-tile: $(TILE_RESULTS)/3_place.def $(TILE_REPORTS)/place_timing.txt
place: place-tile

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) place

$(TILE_REPORTS)/place_timing.txt: $(TILE_RESULTS)/3_place.odb flow/dsg_tile/report_place.tcl
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/report_place.tcl RUN_LOG_NAME_STEM=place_timing
	$(call failing_paths,$(TILE_FLOW),3_place)

# Clock tree, then repair of setup and hold against it
cts-tile: $(TILE_RESULTS)/4_cts.def $(TILE_REPORTS)/4_cts_timing.txt

$(TILE_DIR)/cts.inputs: $(TILE_RESULTS)/3_place.odb FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/3_place.odb $(TILE_SDC) $(TILE_SHIFT_SDC) flow/dsg_tile/config.mk flow/dsg_tile/cts.tcl \
		flow/dsg_tile/cts_repair.tcl flow/dsg_tile/modes.tcl flow/common/scan_reorder.tcl flow/common/memory_clock.tcl \
		flow/common/spares.tcl flow/common/port_trim.tcl $(LAYOUT_REPAIR_TCL))

$(TILE_RESULTS)/4_cts.odb: $(TILE_DIR)/cts.inputs
	rm -f $(TILE_RESULTS)/4_*
	$(TILE_FLOW) -o $(TILE_RESULTS)/3_place.odb -o $(TILE_RESULTS)/3_place.sdc cts

# Global and detailed routing, antenna repair and filler cells
route-tile: $(TILE_RESULTS)/5_route.def $(TILE_REPORTS)/5_route_timing.txt

$(TILE_DIR)/route.inputs: $(TILE_RESULTS)/4_cts.odb FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/4_cts.odb $(TILE_SDC) $(TILE_SHIFT_SDC) flow/dsg_tile/config.mk flow/dsg_tile/modes.tcl \
		flow/dsg_tile/route_check.tcl flow/dsg_tile/route_repair.tcl flow/dsg_tile/grt_post.tcl flow/common/route_hold.tcl flow/common/port_trim.tcl \
		flow/common/signoff_extraction.tcl flow/common/extract_openroad.tcl $(LAYOUT_ROUTE_REPAIR_TCL) $(LAYOUT_REPAIR_TCL))

$(TILE_RESULTS)/5_route.odb: $(TILE_DIR)/route.inputs
	rm -f $(TILE_RESULTS)/5_*
	$(TILE_FLOW) -o $(TILE_RESULTS)/4_cts.odb -o $(TILE_RESULTS)/4_cts.sdc route

# Final database, DEF, extraction and GDS
final-tile: $(TILE_RESULTS)/6_final.gds $(TILE_REPORTS)/6_final_timing.txt $(TILE_REPORTS)/5_1_grt_mix.txt $(TILE_REPORTS)/6_final_mix.txt

$(TILE_DIR)/final.inputs: $(TILE_RESULTS)/5_route.odb FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/5_route.odb)

$(TILE_RESULTS)/6_final.gds: $(TILE_DIR)/final.inputs
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_FLOW) -o $(TILE_RESULTS)/5_route.odb -o $(TILE_RESULTS)/5_route.sdc finish

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.spef: $(TILE_RESULTS)/6_final.gds ;

# Threshold mix and cell area by group of a saved stage, after global
# routing and at the end
$(TILE_REPORTS)/%_mix.txt: $(TILE_RESULTS)/%.odb flow/reports/cell_mix.tcl
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/reports/cell_mix.tcl RUN_LOG_NAME_STEM=$*_mix STAGE=$* | grep "^CELL MIX" > $@
	cat $@

# Timing, clocks and area of a saved stage
$(TILE_REPORTS)/%_timing.txt: $(TILE_RESULTS)/%.odb flow/dsg_tile/report_stage.tcl
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/report_stage.tcl RUN_LOG_NAME_STEM=$*_timing STAGE=$*
	head -4 $@

# Views of the routed tile for the top: its abstract, and timing models at
# SS, TT and FF, each written from the functional constraints without their
# driving cells
TILE_VIEWS := $(TILE_DIR)/views
views-tile: $(TILE_VIEWS)/dsg_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/dsg_tile_$(corner).lib)

$(TILE_DIR)/views.inputs: $(TILE_RESULTS)/6_final.gds FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) flow/dsg_tile/views.tcl)

$(TILE_VIEWS)/dsg_tile.sdc: $(TILE_DIR)/views.inputs
	mkdir -p $(TILE_VIEWS)
	grep -v -e set_driving_cell -e scan_si $(TILE_SDC) > $@

view_corner_ss := slow
view_corner_tt := typical
view_corner_ff := fast

$(TILE_VIEWS)/dsg_tile_%.lib: $(TILE_VIEWS)/dsg_tile.sdc
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$(view_corner_$*) VIEW_CORNER=$* VIEW_SDC=$< VIEW_FILE=$@ VIEW_LATENCY_FILE=$(TILE_VIEWS)/dsg_tile_$*.latency

$(TILE_VIEWS)/dsg_tile_%.latency: $(TILE_VIEWS)/dsg_tile_%.lib ;

$(TILE_VIEWS)/dsg_tile.lef: $(TILE_DIR)/views.inputs
	mkdir -p $(TILE_VIEWS)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW_FILE=$@

# Sign-off of the tile, both modes, one run at a time. SIGNOFF_FLAGS passes
# --record or --release to the sign-off runs of both levels.
SIGNOFF_FLAGS ?=
signoff-tile: $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds $(TILE_NETLIST) \
		$(TILE_REPORTS)/5_1_grt_mix.txt $(TILE_REPORTS)/6_final_mix.txt
	signoff run signoff/dsg_tile.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dsg_tile

# A DEF beside each saved stage, for the open tools and sign-off
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(call layout_script,flow/common/write_def.tcl)

# Equivalence of the globally placed netlist, scan chains included, with the RTL
equiv-tile: $(TILE_DIR)/equiv_netlist.v
	$(call equivalence,dsg_tile,$<,$(realpath $(TILE_DIR))/equiv,$(TILE_VT),$(TILE_MACROS),$(TILE_DIR)/synth/stages)

$(TILE_DIR)/equiv_netlist.v: $(TILE_RESULTS)/3_3_place_gp.odb flow/dsg_tile/equiv_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(call layout_script,flow/dsg_tile/equiv_netlist.tcl)

# CI, on every landing: the function checks at both levels, the latency
# bench and the assertion runs, the saturation flag's tests and mutants, the
# model's own tests, the tile flow through global placement with its checks,
# equivalence and early sign-off, and the top placed on the tile's views with
# its checks and early sign-off
.PHONY: ci-model ci-function ci-function-top ci-function-tile ci-latency ci-top ci-layout
ci: ci-model ci-latency
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-function-top ci-function-tile ci-layout

ci-model:
	python3 model/test_model.py

# The function checks of both levels run beside each other and beside the
# layout part: with the runs at 799 ps they took 13.5 minutes one after the
# other, and CI 21 minutes or more in all.
ci-function: ci-function-top ci-function-tile

ci-function-top:
	signoff run signoff/dsg_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/dsg_top

ci-function-tile:
	signoff run signoff/dsg_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/dsg_tile

# The tile's checks after global placement, then the top on the routed
# tile's views, one after the other in one build folder. The flow's own
# make stops at the floorplan when it shares the parallel jobs, so this
# part runs with one job.
ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-tile
	$(MAKE) --no-print-directory -j 1 ci-top

ci-latency:
	bash tb/run_latency.sh
	bash tb/run_assertions.sh
	$(MAKE) --no-print-directory port-tests
	bash tests/saturated/run.sh $(BUILD)/saturated
	python3 tests/saturated/mutants.py $(BUILD)/saturated-mutants

ci-tile: $(TILE_RESULTS)/3_3_place_gp.def
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	signoff run signoff/dsg_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff-early/dsg_tile
	$(MAKE) --no-print-directory equiv-tile

# The top needs the tile's views, so CI routes the tile too (about two
# minutes) and places the top on them.
ci-top: views-tile place-top
	$(MAKE) --no-print-directory check-top
	signoff run signoff/dsg_top.toml --early $(TOP_RESULTS)/3_place.def --out $(BUILD)/signoff-early/dsg_top

# Sign-off of every level from a clean checkout to GDS, then the checks of
# our own: flat timing, the scan flush, the four-state run, the latency
# bench and the floorplan checks of the routed layouts
.PHONY: signoff own-checks
signoff: signoff-tile signoff-top
	$(MAKE) --no-print-directory own-checks

own-checks:
	$(MAKE) --no-print-directory flat-timing scan-shift four-state
	bash tb/run_latency.sh
	bash tb/run_assertions.sh
	$(MAKE) --no-print-directory port-tests
	$(MAKE) --no-print-directory saturated-tests
	$(MAKE) --no-print-directory phase-runs
	$(MAKE) --no-print-directory mutant-proofs
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_STAGE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_STAGE=6_final
	$(MAKE) --no-print-directory check-damage
	$(MAKE) --no-print-directory eco-trial
	$(MAKE) --no-print-directory bank-loop
	$(MAKE) --no-print-directory base-digest base-digest-damage

# Proofs of the top's mutant survivors that change no output
.PHONY: mutant-proofs
mutant-proofs:
	bash tests/mutants/prove.sh

# Pictures of the placed and the routed tile
picture-tile: $(TILE_DIR)/dsg_tile_placed.png $(TILE_DIR)/dsg_tile_routed.png

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
TILE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(TILE_MACROS),$(ASAP7_LEF)/$(macro).lef)

$(TILE_DIR)/dsg_tile_placed.png: $(TILE_RESULTS)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TILE_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ openroad -exit flow/common/picture.tcl

$(TILE_DIR)/dsg_tile_routed.png: $(TILE_RESULTS)/6_final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TILE_LEFS)" DEF_FILE=$< IMAGE_FILE=$@ openroad -exit flow/common/picture.tcl

# Top level
-include flow/dsg_top/dsg_top.mk

# Small pictures of the routed levels for the README (committed); the tile's
# shows its cells without wires and the spare cells highlighted
.PHONY: doc-images
doc-images: $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TILE_LEFS)" DEF_FILE=$(TILE_RESULTS)/6_final.def \
		IMAGE_FILE=doc/images/dsg_tile.png IMAGE_WIDTH=360 HIGHLIGHT_CELLS='spare_*' openroad -exit flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" DEF_FILE=$(TOP_RESULTS)/6_final.def \
		IMAGE_FILE=doc/images/dsg_top.png IMAGE_WIDTH=400 openroad -exit flow/dsg_top/picture.tcl

# Checks of our own beside sign-off
include signoff/checks.mk

# Hold buffers by class and power by group
include flow/reports.mk

# Hand-off views for chip integration
include flow/handoff.mk

# Metal-only changes on the spare cells and their trial
include flow/eco.mk

# Rebuilt layouts against the digest of the last release
include flow/base.mk
