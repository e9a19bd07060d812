# Spare-cell ECO trials on the routed tile
# Trial A maps a sticky flag onto spare cells and must pass the frozen check
# of a metal-only change. Trial B is the same change with one cell moved, and
# must fail that check on the moved cell alone.

.PHONY: eco-trial

ECO_TRIAL_DIR := $(BUILD)/eco-trial
ECO_TRIAL_CONFIG := flow/eco/dsg_tile.eco_trial.toml
eco_trial_changes_A := flow/eco/trials/sticky_done.eco
eco_trial_changes_B := flow/eco/trials/sticky_done_moved.eco

# ECO on a copy of the routed tile, then the frozen check: $(call eco_trial,TRIAL)
define eco_trial
rm -rf $(ECO_TRIAL_DIR)/$(1) && mkdir -p $(ECO_TRIAL_DIR)/$(1)
cp $(TILE_RESULTS)/6_final.odb $(ECO_TRIAL_DIR)/$(1)/start.odb
$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco WORK_HOME=$(ECO_TRIAL_DIR)/$(1)/flow \
	ECO_START=$(ECO_TRIAL_DIR)/$(1)/start.odb ECO_CHANGES=$(CURDIR)/$(eco_trial_changes_$(1)) ECO_OUT=$(ECO_TRIAL_DIR)/$(1) \
	> $(ECO_TRIAL_DIR)/$(1)/eco.log 2>&1 || { tail -20 $(ECO_TRIAL_DIR)/$(1)/eco.log; exit 1; }
grep "^eco:" $(ECO_TRIAL_DIR)/$(1)/eco.log
signoff run $(ECO_TRIAL_CONFIG) -D trial=$(1) -D trial_dir=$(ECO_TRIAL_DIR)/$(1) -j $(LAYOUT_THREADS) --only frozen --out $(ECO_TRIAL_DIR)/$(1)/signoff \
	> $(ECO_TRIAL_DIR)/$(1)/frozen.log 2>&1; echo $$? > $(ECO_TRIAL_DIR)/$(1)/frozen.status
grep -v "^signoff " $(ECO_TRIAL_DIR)/$(1)/frozen.log
python3 -c "import json, sys; print('figures:', json.load(open(sys.argv[1]))['figures'])" $(ECO_TRIAL_DIR)/$(1)/signoff/report.json
endef

# The frozen check of B must fail on base_layers, naming the moved cell (and
# the fill cell that made room for it), and pass every other item.
eco-trial: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def
	$(call eco_trial,A)
	$(call eco_trial,B)
	@moved=$$(sed -n 's/^eco: \(.*\) moved by .*/\1/p' $(ECO_TRIAL_DIR)/B/eco.log); \
	if [ -z "$$moved" ]; then echo "ECO TRIAL FAIL: $(eco_trial_changes_B) moves no cell"; exit 1; fi; \
	if [ "$$(cat $(ECO_TRIAL_DIR)/A/frozen.status)" != 0 ] || ! grep -q "^PASS  frozen" $(ECO_TRIAL_DIR)/A/frozen.log; then \
		echo "ECO TRIAL FAIL: trial A does not pass the frozen check"; exit 1; fi; \
	if [ "$$(cat $(ECO_TRIAL_DIR)/B/frozen.status)" != 1 ] || ! grep -q "^FAIL  frozen  *3 of 4 items passed" $(ECO_TRIAL_DIR)/B/frozen.log \
		|| ! grep "fail base_layers:" $(ECO_TRIAL_DIR)/B/frozen.log | grep -qF " $$moved ("; then \
		echo "ECO TRIAL FAIL: trial B does not fail the frozen check on $$moved alone"; exit 1; fi; \
	echo "ECO TRIAL PASS: A passes the frozen check, B fails it on the moved cell $$moved"

# Release 1.3: the tile's saturation flag, made in metal alone
# rtl/ stays as it was at release 1.2, so that synthesis and both flows
# rebuild release 1.2's layouts, which are the base of the change. The
# flag's RTL is eco/saturated_flag.patch, applied to a copy of rtl/ in
# build/eco/rtl, which the benches, sign-off's RTL checks and the reference
# synthesis of equivalence read. The layout change is the change list
# eco/saturated_flag.eco, made by flow/eco/eco.tcl on the routed base tile.
.PHONY: eco-rtl eco-tile views-eco eco-timing

ECO_RTL_PATCH := eco/saturated_flag.patch
ECO_CHANGES := eco/saturated_flag.eco
eco-rtl: $(ECO_RTL_DIR)/patched

$(BUILD)/eco/rtl.inputs: FORCE
	@$(call content_stamp,$@,$(TILE_RTL) $(ECO_RTL_PATCH))

$(ECO_RTL_DIR)/patched: $(BUILD)/eco/rtl.inputs
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp $(TILE_RTL) $(ECO_RTL_DIR)/
	patch -s -d $(BUILD)/eco -p1 < $(ECO_RTL_PATCH)
	touch $@

$(ECO_RTL): $(ECO_RTL_DIR)/patched ;

# Synthesis of the changed RTL, the reference of equivalence

$(TILE_DIR)/synth_eco.inputs: $(ECO_RTL_DIR)/patched FORCE
	@$(call content_stamp,$@,$(ECO_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)

$(TILE_ECO_NETLIST): $(TILE_DIR)/synth_eco.inputs
	$(call synthesize,dsg_tile,$(TILE_SDC),$(TILE_DIR)/synth_eco,$(TILE_VT),$(TILE_MACROS),$(ECO_RTL_DIR))
	cat $(TILE_DIR)/synth_eco/counts.txt

# The change on the routed base tile, then the flow's final report and GDS
# on the changed database as the flow variant "eco"

eco-tile: $(TILE_ECO_RESULTS)/6_final.gds

$(TILE_DIR)/eco.inputs: $(TILE_RESULTS)/6_final.gds FORCE
	@$(call content_stamp,$@,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/5_route.sdc $(ECO_CHANGES) \
		flow/eco/eco.tcl flow/common/spares.tcl)

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_DIR)/eco.inputs
	rm -rf $(TILE_ECO_DIR) $(TILE_ECO_RESULTS) $(TILE_WORK)/logs/asap7/dsg_tile/eco $(TILE_WORK)/reports/asap7/dsg_tile/eco \
		$(TILE_WORK)/objects/asap7/dsg_tile/eco
	mkdir -p $(TILE_ECO_DIR) $(TILE_ECO_RESULTS)
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco WORK_HOME=$(TILE_ECO_DIR)/flow \
		ECO_START=$(TILE_RESULTS)/6_final.odb ECO_CHANGES=$(CURDIR)/$(ECO_CHANGES) ECO_OUT=$(TILE_ECO_DIR) \
		> $(TILE_ECO_DIR)/eco.log 2>&1 || { tail -20 $(TILE_ECO_DIR)/eco.log; exit 1; }
	grep "^eco:" $(TILE_ECO_DIR)/eco.log
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/2_floorplan.sdc $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/
	cp $(TILE_ECO_DIR)/eco.odb $@

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb
	$(TILE_ECO_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.v: \
	$(TILE_ECO_RESULTS)/6_final.gds ;

# Views of the changed tile, for the top's sign-off and the hand-off; the
# top's own flow keeps the base tile's views
views-eco: $(TILE_ECO_VIEWS)/dsg_tile.lef $(foreach corner,ss tt ff,$(TILE_ECO_VIEWS)/dsg_tile_$(corner).lib)

$(TILE_DIR)/views_eco.inputs: $(TILE_ECO_RESULTS)/6_final.gds FORCE
	@$(call content_stamp,$@,$(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.spef $(TILE_SDC) flow/dsg_tile/views.tcl)

$(TILE_ECO_VIEWS)/dsg_tile.sdc: $(TILE_DIR)/views_eco.inputs
	mkdir -p $(TILE_ECO_VIEWS)
	grep -v -e set_driving_cell -e scan_si $(TILE_SDC) > $@

$(TILE_ECO_VIEWS)/dsg_tile_%.lib: $(TILE_ECO_VIEWS)/dsg_tile.sdc
	$(TILE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=views_$* \
		CORNERS=$(view_corner_$*) VIEW_CORNER=$* VIEW_SDC=$< VIEW_FILE=$@ VIEW_LATENCY_FILE=$(TILE_ECO_VIEWS)/dsg_tile_$*.latency

$(TILE_ECO_VIEWS)/dsg_tile_%.latency: $(TILE_ECO_VIEWS)/dsg_tile_%.lib ;

$(TILE_ECO_VIEWS)/dsg_tile.lef: $(TILE_DIR)/views_eco.inputs
	mkdir -p $(TILE_ECO_VIEWS)
	$(TILE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW_FILE=$@

# The bank loop's setup slack and the new paths' hold, before and after the
# change, on the flow's extraction of each routed tile: setup at SS, hold at
# FF, one corner a session. Once the changed tile has been signed off, its
# setup is also timed on sign-off's own extraction.
ECO_TIMING_DIR := $(BUILD)/checks/eco_timing
ECO_NEW_NETS = $(shell sed -n 's/^cell .* Y=\([^ ]*\).*/\1/p' $(ECO_CHANGES))
ECO_TAP_NETS := net1451 net1225

# $(call eco_loop_timing,NAME,RESULTS,NETS,CORNER[,NETLIST,SPEF])
eco_loop_timing = LIBERTY_FILES="$(call corner_libs,$(4))" NETLIST_FILE=$(or $(5),$(2)/6_final.v) SPEF_FILE=$(or $(6),$(2)/6_final.spef) \
	SDC_FILE=$(TILE_SDC) LOOP_NETS="$(3)" CORNER=$(4) \
	$(call check_layout,flow/eco/loop_timing.tcl,$(ECO_TIMING_DIR)/$(1)_$(4).log) || { tail -5 $(ECO_TIMING_DIR)/$(1)_$(4).log; exit 1; }

eco-timing: $(TILE_RESULTS)/6_final.spef $(TILE_ECO_RESULTS)/6_final.spef flow/eco/loop_timing.tcl
	mkdir -p $(ECO_TIMING_DIR)
	$(call eco_loop_timing,base,$(TILE_RESULTS),$(ECO_TAP_NETS),SS)
	$(call eco_loop_timing,eco,$(TILE_ECO_RESULTS),$(ECO_TAP_NETS) $(ECO_NEW_NETS),SS)
	$(call eco_loop_timing,base,$(TILE_RESULTS),$(ECO_TAP_NETS),FF)
	$(call eco_loop_timing,eco,$(TILE_ECO_RESULTS),$(ECO_TAP_NETS) $(ECO_NEW_NETS),FF)
	$(if $(wildcard $(BUILD)/signoff/dsg_tile/parasitics/SS.spef),$(call eco_loop_timing,signoff,,$(ECO_TAP_NETS) $(ECO_NEW_NETS),SS,$(BUILD)/signoff/dsg_tile/layout/final.v,$(BUILD)/signoff/dsg_tile/parasitics/SS.spef))
	@grep -H "^loop\|^net" $(ECO_TIMING_DIR)/base_SS.log $(ECO_TIMING_DIR)/eco_SS.log $(ECO_TIMING_DIR)/base_FF.log $(ECO_TIMING_DIR)/eco_FF.log \
		$(wildcard $(ECO_TIMING_DIR)/signoff_SS.log)

# Tap trials: the change with each pair of carry nets that the low and the
# high half offer at the clamp's first gate, each timed on its own
# extraction. Both carries in one polarity: a NOR of the true carries, or an
# AND of the inverted ones.
.PHONY: eco-tap-trials
ECO_TAP_DIR := $(BUILD)/eco-taps
ECO_TAP_TRIALS := nor:net1451:net1225 nor:net1201:net1225 nor:_06411_:net1225 and:net1202:_06520_ and:_06410_:_06391_

eco-tap-trials: $(TILE_RESULTS)/6_final.odb $(ECO_CHANGES) flow/eco/eco.tcl flow/eco/extract.tcl flow/eco/loop_timing.tcl
	rm -rf $(ECO_TAP_DIR) && mkdir -p $(ECO_TAP_DIR)
	for trial in $(ECO_TAP_TRIALS); do \
		kind=$$(echo $$trial | cut -d: -f1); low=$$(echo $$trial | cut -d: -f2); high=$$(echo $$trial | cut -d: -f3); \
		dir=$(ECO_TAP_DIR)/$$low-$$high; mkdir -p $$dir; \
		sed "s/^cell no_carry .*/cell no_carry $$kind A=$$low B=$$high Y=eco_no_carry/" $(ECO_CHANGES) > $$dir/changes.eco; \
		grep -q "^cell no_carry $$kind A=$$low B=$$high " $$dir/changes.eco || exit 1; \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco WORK_HOME=$$dir/flow \
			ECO_START=$(TILE_RESULTS)/6_final.odb ECO_CHANGES=$$dir/changes.eco ECO_OUT=$$dir > $$dir/eco.log 2>&1 || exit 1; \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=extract WORK_HOME=$$dir/flow \
			ECO_DB=$$dir/eco.odb ECO_SPEF=$$dir/6_final.spef ECO_NETLIST=$$dir/6_final.v > $$dir/extract.log 2>&1 || exit 1; \
		LIBERTY_FILES="$(call corner_libs,SS)" NETLIST_FILE=$$dir/6_final.v SPEF_FILE=$$dir/6_final.spef \
			SDC_FILE=$(TILE_SDC) LOOP_NETS="$$low $$high" CORNER=SS \
			$(call check_layout,flow/eco/loop_timing.tcl,$$dir/timing.log) || exit 1; \
		printf '%-24s %s\n' "$$kind $$low $$high" "$$(grep '^loop\|^net' $$dir/timing.log | tr '\n' ' ')" >> $(ECO_TAP_DIR)/summary.txt; \
	done
	cat $(ECO_TAP_DIR)/summary.txt

# The top's frozen start: its rebuilt routed database, written as DEF, since
# sign-off's reader takes no database of the layout tool's newer schema
$(TOP_FROZEN_START): $(TOP_RESULTS)/6_final.gds
	ODB_FILE=$(TOP_RESULTS)/6_final.odb DEF_FILE=$@ $(call layout_script,flow/common/write_def.tcl)

# The nets that the change list joins carry the terms it names, on the
# routed base tile's netlist; seen to fail with the carries of the two
# halves swapped for a copy of another net
.PHONY: eco-nets
ECO_NETS_DIR := $(BUILD)/checks/eco_nets

eco-nets: $(TILE_RESULTS)/6_final.v $(ECO_CHANGES) flow/eco/find_nets.py
	mkdir -p $(ECO_NETS_DIR)
	python3 flow/eco/find_nets.py $(TILE_RESULTS)/6_final.v --check $(ECO_CHANGES) > $(ECO_NETS_DIR)/nets.log 2>&1 || \
		{ cat $(ECO_NETS_DIR)/nets.log; exit 1; }
	cat $(ECO_NETS_DIR)/nets.log
	sed 's/^# term net1451 carry_low/# term net1202 carry_low/' $(ECO_CHANGES) > $(ECO_NETS_DIR)/damaged.eco
	if python3 flow/eco/find_nets.py $(TILE_RESULTS)/6_final.v --check $(ECO_NETS_DIR)/damaged.eco > $(ECO_NETS_DIR)/damaged.log 2>&1; then \
		echo "ECO NETS FAIL: a change list with a wrong carry net passed"; exit 1; fi
	grep -q "^FAIL net1202 carries carry_low" $(ECO_NETS_DIR)/damaged.log || { cat $(ECO_NETS_DIR)/damaged.log; exit 1; }
	grep -q "^FAIL net1451: joined by the change but named on no" $(ECO_NETS_DIR)/damaged.log || { cat $(ECO_NETS_DIR)/damaged.log; exit 1; }
	grep "^FAIL" $(ECO_NETS_DIR)/damaged.log | sed 's/^/    damaged list: /'
