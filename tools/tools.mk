# Tool layer: every call of gatesyn, laypnr, poppy and eqcheck, with its options

SYNTH_THREADS ?= 6
LAYOUT_THREADS ?= 6

# Synthesis: $(call synthesize,TOP,SDC,OUT_DIR,VT_LIST,MACROS[,RTL_DIR])
synthesize = mkdir -p $(3) && \
	gatesyn tools/synth.tcl $(1) $(or $(6),rtl) $(2) $(3) $(SYNTH_THREADS) "$(4)" "$(5)" > $(3)/synth.log 2>&1

# Layout: laypnr runs every OpenROAD step of the flow
export OPENROAD_EXE := $(shell command -v laypnr)

# laypnr's repair on extracted wires after detailed routing, which both
# levels' flows get as ROUTE_REPAIR_TCL, and its repairs before routing,
# which both levels' modes.tcl read as REPAIR_TCL
LAYOUT_ROUTE_REPAIR_TCL := $(CURDIR)/tools/route_repair.tcl
LAYOUT_REPAIR_TCL := $(CURDIR)/tools/repair.tcl

# A layout script of our own: $(call layout_script,SCRIPT)
layout_script = $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(1)

# Failing paths of a placed stage, split into logic, buffers, wire and skew,
# through the flow's run target: $(call failing_paths,FLOW_COMMAND,STAGE)
failing_paths = $(1) run RUN_SCRIPT=$(CURDIR)/tools/failing_paths.tcl RUN_LOG_NAME_STEM=$(2)_failing STAGE=$(2)

# Standard cell and macro views at the SS corner: $(call ss_libs,VT_LIST,MACROS)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ss_libs = $(foreach vt,$(1),$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(2),$(ASAP7_LIB_DIR)/$(macro).lib)

# Equivalence of a netlist with the RTL, with scan held off and the scan
# outputs left out of both: $(call equivalence,TOP,NETLIST,WORK_DIR,VT_LIST,MACROS,STAGES_DIR)
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so WORK_DIR must be a real path and the inputs go one folder below.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
cp $(2) $(3)/in/net.v
cp -r $(6) $(3)/in/stages
gatesyn ref --top $(1) $(addprefix --lib ,$(call ss_libs,$(4),$(5))) -y rtl +libext+.v --remove-port scan_out \
	-o $(3)/in/ref.v --findings $(3)/in/ref.found rtl/$(1).v > $(3)/ref.log 2>&1
( echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  printf "  - '%s'\n" $(call ss_libs,$(4),$(5)); \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: 1200" ) > $(3)/job.yaml
cd $(3) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status
endef
