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

# The bank's read-modify-write loop, the tile's tightest loop and the one
# that a later change of the bank's clamp would extend: worst setup slack at
# SS on the flow's extraction and, once the tile has been signed off, on
# sign-off's own
.PHONY: bank-loop
BANK_LOOP_DIR := $(BUILD)/checks/bank_loop
SIGNOFF_TILE_SPEF := $(BUILD)/signoff/dsg_tile/parasitics/SS.spef

# $(call bank_loop_timing,NAME,NETLIST,SPEF)
bank_loop_timing = LIBERTY_FILES="$(call corner_libs,SS)" NETLIST_FILE=$(2) SPEF_FILE=$(3) SDC_FILE=$(TILE_SDC) CORNER=SS \
	$(call check_layout,flow/eco/loop_timing.tcl,$(BANK_LOOP_DIR)/$(1).log) || { tail -5 $(BANK_LOOP_DIR)/$(1).log; exit 1; }

bank-loop: $(TILE_RESULTS)/6_final.spef flow/eco/loop_timing.tcl
	rm -rf $(BANK_LOOP_DIR) && mkdir -p $(BANK_LOOP_DIR)
	$(call bank_loop_timing,flow,$(TILE_RESULTS)/6_final.v,$(TILE_RESULTS)/6_final.spef)
	$(if $(wildcard $(SIGNOFF_TILE_SPEF)),$(call bank_loop_timing,signoff,$(BUILD)/signoff/dsg_tile/layout/final.v,$(SIGNOFF_TILE_SPEF)))
	@grep -H "^loop" $(BANK_LOOP_DIR)/*.log
