# Reports on a routed and signed-off build: hold buffers by class and power
# by group. They read the flow's final databases, the sign-off runs'
# extracted parasitics and power tables, and the tile's timing views; the
# REPORT_* variables point them at another build. Every call runs afresh.

.PHONY: hold-report power-report

REPORT_BUILD ?= $(BUILD)
REPORT_DIR ?= $(REPORT_BUILD)/reports
REPORT_TILE_DB ?= $(REPORT_BUILD)/dsg_tile/flow/results/asap7/dsg_tile/base/6_final.odb
REPORT_TOP_DB ?= $(REPORT_BUILD)/dsg_top/flow/results/asap7/dsg_top/base/6_final.odb
REPORT_SIGNOFF ?= $(REPORT_BUILD)/signoff
REPORT_TILE_VIEWS ?= $(REPORT_BUILD)/dsg_tile/views

# Hold repair margins of the flows, in ps, against which a buffer counts as
# demanded by a check: the margin of the last repair, on extracted wires
# (ROUTE_HOLD_MARGIN), or where a flow has none, its HOLD_SLACK_MARGIN
report_margin = $(or $(shell sed -n 's/^export ROUTE_HOLD_MARGIN *= *//p' $(1)),$(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' $(1)))
REPORT_TILE_MARGIN ?= $(call report_margin,flow/dsg_tile/config.mk)
REPORT_TOP_MARGIN ?= $(call report_margin,flow/dsg_top/config.mk)

report_libs_dsg_tile = $(call corner_libs,$(1))
report_libs_dsg_top = $(call corner_libs,$(1)) $(REPORT_TILE_VIEWS)/dsg_tile_$(shell echo $(1) | tr A-Z a-z).lib
REPORT_SESSIONS := func-FF func-SS shift-FF shift-SS

hold_rows = $(foreach session,$(REPORT_SESSIONS),$(REPORT_DIR)/hold/$(1)_$(session).tsv)

hold-report: $(call hold_rows,dsg_tile) $(call hold_rows,dsg_top)
	python3 flow/common/hold_classes.py $(REPORT_TILE_MARGIN) $(call hold_rows,dsg_tile) > $(REPORT_DIR)/hold/dsg_tile.txt
	python3 flow/common/hold_classes.py $(REPORT_TOP_MARGIN) $(call hold_rows,dsg_top) > $(REPORT_DIR)/hold/dsg_top.txt
	head -8 $(REPORT_DIR)/hold/dsg_tile.txt $(REPORT_DIR)/hold/dsg_top.txt


report_level = $(firstword $(subst _func, ,$(subst _shift, ,$(notdir $(1)))))
report_mode = $(word 1,$(subst -, ,$(lastword $(subst _, ,$(basename $(notdir $(1)))))))
report_corner = $(word 2,$(subst -, ,$(lastword $(subst _, ,$(basename $(notdir $(1)))))))
report_db_dsg_tile := $(REPORT_TILE_DB)
report_db_dsg_top := $(REPORT_TOP_DB)

$(REPORT_DIR)/hold/%.tsv: flow/common/hold_buffers.tcl FORCE
	mkdir -p $(dir $@)
	LIBERTY_FILES="$(call report_libs_$(call report_level,$@),$(call report_corner,$@))" \
	ODB_FILE=$(report_db_$(call report_level,$@)) \
	SPEF_FILE=$(REPORT_SIGNOFF)/$(call report_level,$@)/parasitics/$(call report_corner,$@).spef \
	SDC_FILE=constraints/$(call report_level,$@).$(call report_mode,$@).sdc \
	MODE=$(call report_mode,$@) CORNER=$(call report_corner,$@) OUT_FILE=$@ \
		$(call check_layout,flow/common/hold_buffers.tcl,$(@:.tsv=.log)) || { tail -5 $(@:.tsv=.log); exit 1; }
	@grep -q "^HOLD BUFFERS DONE" $(@:.tsv=.log) || { echo "hold buffers: no result in $(@:.tsv=.log)"; exit 1; }

power-report:
	mkdir -p $(REPORT_DIR)
	python3 flow/common/power_groups.py $(REPORT_SIGNOFF)/dsg_tile/report.json $(REPORT_SIGNOFF)/dsg_tile/power/instances.tsv \
		> $(REPORT_DIR)/power_dsg_tile.txt
	python3 flow/common/power_groups.py $(REPORT_SIGNOFF)/dsg_top/report.json $(REPORT_SIGNOFF)/dsg_top/power/instances.tsv \
		$(REPORT_SIGNOFF)/dsg_tile/report.json 4 > $(REPORT_DIR)/power_dsg_top.txt
	paste $(REPORT_DIR)/power_dsg_tile.txt $(REPORT_DIR)/power_dsg_top.txt
