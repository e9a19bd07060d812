# Tool layer of the top level (dsg_top): synthesis with the tiles as black
# boxes, and laypnr's own settings and repair for the layout. The layout
# steps run on OPENROAD_EXE of tools.mk.

TOP_THREADS ?= 4

# laypnr's own settings, which the floorplan hook reads and the database
# keeps, and its repair on extracted wires after detailed routing. The flow
# gets them as LAYOUT_TOOL_TCL and ROUTE_REPAIR_TCL.
TOP_LAYOUT_TOOL_TCL := $(CURDIR)/tools/top_layout.tcl
TOP_ROUTE_REPAIR_TCL := $(LAYOUT_ROUTE_REPAIR_TCL)

# Synthesis: $(call synthesize_top,SDC,OUT_DIR,TILE_LIB,TILE_LEF)
# The script below is written into OUT_DIR when the recipe is expanded.
synthesize_top = $(shell mkdir -p $(2))$(file >$(2)/synth_top.tcl,$(TOP_SYNTH_SCRIPT)) \
	gatesyn $(2)/synth_top.tcl $(1) $(2) $(3) $(4) $(TOP_THREADS) > $(2)/synth.log 2>&1

define TOP_SYNTH_SCRIPT
lassign $$argv sdc_file out_dir tile_lib tile_lef threads

set_thread_count $$threads

# Libraries: standard cells of every Vt first, since the first file sets the
# units, then the SRAMs' typical views and the tile's view
set platform $$::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $$platform/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $$platform/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
    read_liberty $$platform/lib/NLDM/$$macro.lib
}
read_liberty $$tile_lib

# Wires of the process
read_lef $$platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $$platform/lef/asap7sc7p5t_28_$${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
    read_lef $$platform/lef/$$macro.lef
}
read_lef $$tile_lef
source $$platform/setRC.tcl

# Cells the flow cannot use. DFFHQx4 and DFFLQx4 have no scan twin, and scan
# flops and clock gates come only from the scan swap and the clock gate
# wrapper. The tiny xp cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# Registers as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design: the tile's Liberty cell stands in for its RTL
read_rtl -top dsg_top -blackbox dsg_tile -library_dir rtl rtl/dsg_top.v
link_design dsg_top
read_sdc -read_dir /opt/signoff $$sdc_file

synthesize -stages $$out_dir/stages
write_netlist $$out_dir/dsg_top.v

# Reports
report_results > $$out_dir/results.txt
report_cell_usage > $$out_dir/cell_usage.txt
report_checks -path_count 20 -group_path_count 5 > $$out_dir/paths.txt

# Cell counts of the top's own logic, and the share of each threshold voltage
set counts {cells 0 flops 0 clock_gates 0 R 0 L 0 SL 0}
set netlist [open $$out_dir/dsg_top.v]
while {[gets $$netlist line] >= 0} {
    if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $$line -> cell flavour]} continue
    dict incr counts cells
    dict incr counts $$flavour
    if {[string match DFF* $$cell]} {
        dict incr counts flops
    } elseif {[string match ICG* $$cell]} {
        dict incr counts clock_gates
    }
}
close $$netlist

set report [open $$out_dir/counts.txt w]
foreach kind {cells flops clock_gates} {
    puts $$report "$$kind [dict get $$counts $$kind]"
}
foreach flavour {R L SL} {
    puts $$report [format "share_%s_pct %.1f" $$flavour [expr {100.0 * [dict get $$counts $$flavour] / [dict get $$counts cells]}]]
}
close $$report
endef
