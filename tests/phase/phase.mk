# One four-state run of the locked bench on netlists, for run.sh

include tools/checks.mk

PHASE_FILES ?=
PHASE_ARGS ?=
PHASE_LOG ?= build/phase/run.log

.PHONY: run

run:
	mkdir -p $(dir $(PHASE_LOG))
	$(call check_simulate_netlist,dsg_tb,$(PHASE_FILES) tb/dsg_tb.sv,$(PHASE_ARGS),$(PHASE_LOG))
