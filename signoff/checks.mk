# Checks of our own beside sign-off: flat timing across both levels, a scan
# flush of every chain and a four-state run of the RTL

include tools/checks.mk

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: flat-timing scan-shift four-state

CHECK_DIR := $(CURDIR)/build/checks
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Netlists and parasitics of each level
# A level's sign-off run leaves its final netlist and extracted parasitics.
# Until it has one, the level's placed database stands in, with parasitics
# estimated from the placement. Clocks are propagated only when both levels
# have their trees.
SIGNOFF_TILE ?= build/signoff/dsg_tile
SIGNOFF_TOP ?= build/signoff/dsg_top
PLACED_TILE_DB ?= build/dsg_tile/flow/results/asap7/dsg_tile/base/3_place.odb
PLACED_TOP_DB ?= build/dsg_top/flow/results/asap7/dsg_top/base/3_place.odb
PLACED_DIR := $(CHECK_DIR)/placed

FLAT_TILE_SOURCE ?= $(if $(wildcard $(SIGNOFF_TILE)/layout/final.v),signoff,placed)
FLAT_TOP_SOURCE ?= $(if $(wildcard $(SIGNOFF_TOP)/layout/final.v),signoff,placed)

level_netlist = $(if $(filter signoff,$(2)),$(SIGNOFF_$(1))/layout/final.v,$(PLACED_DIR)/$(3).v)
level_spef = $(if $(filter signoff,$(2)),$(SIGNOFF_$(1))/parasitics/$(4).spef,$(PLACED_DIR)/$(3).spef)

FLAT_TILE_NETLIST := $(call level_netlist,TILE,$(FLAT_TILE_SOURCE),dsg_tile)
FLAT_TOP_NETLIST := $(call level_netlist,TOP,$(FLAT_TOP_SOURCE),dsg_top)
CLOCK_TREE_BUILT := $(if $(filter signoff-signoff,$(FLAT_TILE_SOURCE)-$(FLAT_TOP_SOURCE)),1,0)

# Libraries
CHECK_VT := RVT LVT SLVT
CHECK_MACROS := fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128
CELL_LIB_PARTS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
corner_libs = $(foreach vt,$(CHECK_VT),$(foreach part,$(CELL_LIB_PARTS),\
		$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(part)))) \
	$(foreach macro,$(CHECK_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
CHECK_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(CHECK_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

# Placed netlists, with parasitics estimated from the placement
$(PLACED_DIR)/dsg_tile.v: $(PLACED_TILE_DB)
$(PLACED_DIR)/dsg_top.v: $(PLACED_TOP_DB)

$(PLACED_DIR)/%.v: signoff/placed_views.tcl
	mkdir -p $(PLACED_DIR)
	LIBERTY_FILES="$(call corner_libs,SS)" ODB_FILE=$(filter %.odb,$^) SPEF_FILE=$(PLACED_DIR)/$*.spef NETLIST_FILE=$@ \
		$(call check_layout,signoff/placed_views.tcl,$(PLACED_DIR)/$*.log)

$(PLACED_DIR)/%.spef: $(PLACED_DIR)/%.v ;

# Flat timing
# Each mode and corner is timed in a session of its own, and every session
# runs before the verdict, so that one failure hides no other result. The
# tile's port budgets are those of its constraints in the same mode, or of
# FLAT_BUDGET_SDC where it is given. SS sessions compare the budgets' late
# side and FF sessions their early side. Each session also writes the parts
# of its worst boundary paths to a CSV file beside its log. Like the other
# checks here, every call runs afresh.
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_LOGS := $(foreach session,$(FLAT_SESSIONS),$(CHECK_DIR)/flat/$(session).log)

.PHONY: $(FLAT_LOGS)

flat-timing: $(FLAT_LOGS)
	@grep -h "^slack:\|^ports over budget\|^ports without\|^FLAT TIMING" $(FLAT_LOGS) || true
	@for log in $(FLAT_LOGS); do grep -q "^FLAT TIMING PASS" $$log || { echo "flat timing failed: $$log"; exit 1; }; done

flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))
flat_budget_sdc = $(or $(FLAT_BUDGET_SDC),constraints/dsg_tile.$(flat_mode).sdc)

$(FLAT_LOGS): $(CHECK_DIR)/flat/%.log: signoff/flat_timing.tcl $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST)
	mkdir -p $(dir $@)
	MODE=$(flat_mode) CORNER=$(flat_corner) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	LIBERTY_FILES="$(call corner_libs,$(flat_corner))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call level_spef,TOP,$(FLAT_TOP_SOURCE),dsg_top,$(flat_corner)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call level_spef,TILE,$(FLAT_TILE_SOURCE),dsg_tile,$(flat_corner)) \
	FLAT_TOP_SDC=constraints/dsg_top.$(flat_mode).sdc FLAT_TILE_SDC=$(flat_budget_sdc) FLAT_PARTS_CSV=$(@:.log=.csv) \
		$(call check_layout,signoff/flat_timing.tcl,$@) || true
	@grep "^FLAT TIMING" $@ || echo "FLAT TIMING FAIL $*: no verdict, see $@"

# Scan shift
# Cell models are the kit's RVT ones, copied under the LVT and SLVT names.
CELL_DIR := $(CHECK_DIR)/cells
KIT_CELL_MODELS := $(addprefix $(ASAP7_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS := $(foreach flavour,R L SL,$(CELL_DIR)/cells_$(flavour).v)
MACRO_MODELS := $(wildcard sim/macros/*.v)

$(CELL_DIR)/cells_R.v: $(KIT_CELL_MODELS)
	mkdir -p $(CELL_DIR)
	cat $^ > $@

$(CELL_DIR)/cells_%.v: $(CELL_DIR)/cells_R.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

SCAN_DIR := $(CHECK_DIR)/scan
scan_chains_dsg_tile := 4
scan_chains_dsg_top := 20
scan_bench_dsg_tile := scan_tile_tb
scan_bench_dsg_top := scan_top_tb

SCAN_TRACES := $(SCAN_DIR)/dsg_tile.hex $(SCAN_DIR)/dsg_top.hex
SCAN_LOGS := $(SCAN_DIR)/dsg_tile.log $(SCAN_DIR)/dsg_top.log

.PHONY: $(SCAN_TRACES) $(SCAN_LOGS)

scan-shift: $(SCAN_LOGS)

# Chain lengths and inversions, traced through each level's netlist
$(SCAN_DIR)/dsg_tile.hex: $(FLAT_TILE_NETLIST)
$(SCAN_DIR)/dsg_top.hex: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)

$(SCAN_TRACES): $(SCAN_DIR)/%.hex: tests/scan_shift/chains.tcl
	mkdir -p $(SCAN_DIR)
	LEF_FILES="$(CHECK_LEFS)" NETLIST_FILES="$(filter %.v,$^)" TOP=$* CHAINS=$(scan_chains_$*) CHAIN_FILE=$@ \
		$(call check_layout,$<,$(SCAN_DIR)/$*_chains.log) || { tail -20 $(SCAN_DIR)/$*_chains.log; exit 1; }
	@grep "^chain\|^scan flops" $(SCAN_DIR)/$*_chains.log

# Flush with one tester clock on both clock ports
$(SCAN_DIR)/dsg_tile.log: $(FLAT_TILE_NETLIST) tests/scan_shift/scan_tile_tb.sv
$(SCAN_DIR)/dsg_top.log: $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) tests/scan_shift/scan_top_tb.sv

$(SCAN_LOGS): $(SCAN_DIR)/%.log: $(SCAN_DIR)/%.hex $(CELL_MODELS) $(MACRO_MODELS) tests/scan_shift/scan_flush.sv
	$(call check_simulate_netlist,$(scan_bench_$*),$(filter %.v %.sv,$^),+chains=$<,$@.run) || { tail -50 $@.run; exit 1; }
	@grep -q "^SCAN SHIFT PASS" $@.run || { tail -50 $@.run; exit 1; }
	@mv $@.run $@
	@grep "^chain\|^SCAN SHIFT" $@

# The locked runs with clk at 799 ps, where the 4 ns ring clock meets the
# core clock at every phase, on the routed tile inside the RTL top and on the
# routed block. Sign-off runs them on the RTL as an extra bench.
.PHONY: phase-runs
PHASE_DIR := $(CHECK_DIR)/phase

phase-runs:
	bash tests/phase/run.sh $(PHASE_DIR)/tile $(SIGNOFF_TILE)/layout/final.v
	bash tests/phase/run.sh $(PHASE_DIR)/top $(SIGNOFF_TILE)/layout/final.v $(SIGNOFF_TOP)/layout/final.v

# Four-state run of the RTL top
FOUR_STATE_LOG := $(CHECK_DIR)/four_state/four_state.log

.PHONY: $(FOUR_STATE_LOG)

four-state: $(FOUR_STATE_LOG)

$(FOUR_STATE_LOG): $(TILE_RTL) $(MACRO_MODELS) $(wildcard sim/cells/*.v) tests/four_state/four_state_tb.sv
	mkdir -p $(dir $@)
	$(call check_simulate,four_state_tb,$^,,$@.run) || { tail -50 $@.run; exit 1; }
	@grep -q "^FOUR STATE PASS" $@.run || { tail -50 $@.run; exit 1; }
	@mv $@.run $@
	@tail -3 $@

# Port rules that sign-off runs only as extra benches, on the RTL: the
# handshakes across a core reset, and weight reads against a busy tile with
# one facet pipeline, a parameter that no sign-off bench may set
.PHONY: port-tests
PORT_TESTS_DIR := $(CHECK_DIR)/port_tests

port-tests: $(TILE_RTL) $(MACRO_MODELS) $(wildcard sim/cells/*.v) tb/dsg_reset_ports_tb.sv
	rm -rf $(PORT_TESTS_DIR) && mkdir -p $(PORT_TESTS_DIR)
	$(call check_simulate,dsg_reset_ports_tb,$^,+period_ns=0.8,$(PORT_TESTS_DIR)/reset_ports.log) || true
	@if grep -qx "BENCH PASS" $(PORT_TESTS_DIR)/reset_ports.log && ! grep -q "BENCH FAIL\|ERROR" $(PORT_TESTS_DIR)/reset_ports.log; then \
		tail -3 $(PORT_TESTS_DIR)/reset_ports.log; echo "reset ports bench: BENCH PASS"; \
	else grep -m 10 "ERROR\|BENCH FAIL" $(PORT_TESTS_DIR)/reset_ports.log || tail -5 $(PORT_TESTS_DIR)/reset_ports.log; \
		echo "reset ports bench: failed"; exit 1; fi
	bash tests/weight_read/run.sh $(PORT_TESTS_DIR)/weight_read

# The floorplan checks' own test: each check is run on a routed level damaged
# in memory by a script in flow/damage/, and must fail there with the named
# check. A damaged run that passes, or fails elsewhere, fails this target.
.PHONY: check-damage
DAMAGE_DIR := $(BUILD)/checks/damage

check-damage: $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	mkdir -p $(DAMAGE_DIR)
	@for case in tile:spares_in_corner tile:free_spare_loaded top:spares_in_corner tile:chain_cut_behind_hold_cell \
			top:chain_cut_behind_hold_cell; do \
		level=$${case%%:*}; damage=$${case#*:}; \
		case $$damage in spares_*) expect="FAIL every register within";; free_*) expect="FAIL \(free \)\{0,1\}spares tied low";; \
			*) expect="FAIL chain";; esac; \
		if [ $$level = tile ]; then flow="$(TILE_FLOW)"; script=flow/dsg_tile/check_floorplan.tcl; \
		else flow="$(TOP_FLOW)"; script=flow/dsg_top/check_floorplan.tcl; fi; \
		log=$(DAMAGE_DIR)/$$level-$$damage.log; \
		if $$flow run RUN_SCRIPT=$(CURDIR)/$$script RUN_LOG_NAME_STEM=check_damage_$$damage CHECK_STAGE=6_final \
			CHECK_DAMAGE=$(CURDIR)/flow/damage/$$damage.tcl > $$log 2>&1; then \
			echo "DAMAGE NOT SEEN $$level $$damage: the checks passed ($$log)"; exit 1; fi; \
		if ! grep -q "^$$expect" $$log; then \
			echo "DAMAGE NOT SEEN $$level $$damage: no line '$$expect' ($$log)"; exit 1; fi; \
		echo "damage seen $$level $$damage:"; grep "^FAIL" $$log | sed 's/^/    /'; \
	done

# Saturation flag: its own program on the locked bench with the RTL and with
# the routed tile inside the top, the unit bench of the register block, and
# the mutants of the flag's logic
.PHONY: saturated-tests
SATURATED_DIR := $(CHECK_DIR)/saturated

saturated-tests:
	test -s $(SIGNOFF_TILE)/layout/final.v || { echo "no signed-off tile netlist in $(SIGNOFF_TILE): run make signoff-tile"; exit 1; }
	bash tests/saturated/run.sh $(SATURATED_DIR)/rtl
	bash tests/saturated/run.sh $(SATURATED_DIR)/netlist --netlist $(SIGNOFF_TILE)/layout/final.v
	python3 tests/saturated/mutants.py $(SATURATED_DIR)/mutants
