# Four-state runs of the saturation flag tests, for run.sh

include tools/checks.mk

RTL_DIR ?= rtl
UNIT_LOG ?= build/saturated/unit/unit.log
NETLIST_FILES ?=
NETLIST_LOG ?= build/saturated/netlist/saturated.log

UNIT_FILES := $(addprefix $(RTL_DIR)/,dsg_tile_regs.v dsg_tile_config.v dsg_clock_gate.v) \
	sim/cells/ICGx1_ASAP7_75t_R.v tests/saturated/saturated_flag_tb.sv

.PHONY: unit netlist

unit:
	mkdir -p $(dir $(UNIT_LOG))
	$(call check_simulate,saturated_flag_tb,$(UNIT_FILES),,$(UNIT_LOG))

netlist:
	mkdir -p $(dir $(NETLIST_LOG))
	$(call check_simulate_netlist,dsg_tb,$(NETLIST_FILES) tb/dsg_tb.sv,+test=saturated,$(NETLIST_LOG))
