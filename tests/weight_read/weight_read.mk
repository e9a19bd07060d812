# Four-state run of the weight read bench, for run.sh

include tools/checks.mk

WEIGHT_READ_FILES ?=
WEIGHT_READ_ARGS ?=
WEIGHT_READ_LOG ?= build/weight_read/run.log

.PHONY: run

run:
	mkdir -p $(dir $(WEIGHT_READ_LOG))
	$(call check_simulate,weight_read_tb,$(WEIGHT_READ_FILES) tests/weight_read/weight_read_tb.sv,$(WEIGHT_READ_ARGS),$(WEIGHT_READ_LOG))
