# Tool calls of the project's own checks: flat timing, scan shift and the
# four-state run. signoff/checks.mk uses them through these functions.

CHECK_THREADS ?= 4

# A script of the layout tool: $(call check_layout,SCRIPT,LOG)
# The environment that the caller sets before the call carries the inputs.
check_layout = laypnr -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1

# Four-state simulation of RTL: $(call check_simulate,TOP,FILES,PLUSARGS,LOG)
check_simulate = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) $(3) $(2) > $(4) 2>&1

# Four-state simulation of netlists with the kit's cell models, timing
# checks and path delays off: $(call check_simulate_netlist,TOP,FILES,PLUSARGS,LOG)
check_simulate_netlist = poppy sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --top $(1) $(3) $(2) > $(4) 2>&1
