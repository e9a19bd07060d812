# Hand-off views of both levels for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)-work

HANDOFF_TILE_RESULTS := $(TILE_RESULTS)
HANDOFF_TILE_FLOW = $(TILE_FLOW)
HANDOFF_RELEASE := release 2.1

# The parasitics are the sign-off runs' own extraction, so make signoff must
# have run on these layouts first. They are never taken from the flow.
HANDOFF_TILE_PARASITICS ?= $(BUILD)/signoff/dsg_tile/parasitics
HANDOFF_TOP_PARASITICS ?= $(BUILD)/signoff/dsg_top/parasitics

# Timing views
# Each corner is written in a session that loads only that corner, from the
# functional constraints without their driving cells. The top's flow settings
# have no typical corner, so its typical libraries are named here, with the
# tile's typical view.
handoff_corner_ss := slow
handoff_corner_tt := typical
handoff_corner_ff := fast
HANDOFF_TOP_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(TILE_VIEWS)/dsg_tile_tt.lib

# $(call handoff_view,FLOW,LEVEL,CORNER)
handoff_view = $(1) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=$(2)_$(3) \
	LOG_DIR=$(HANDOFF_WORK)/logs CORNERS=$(handoff_corner_$(3)) VIEW_CORNER=$(3) \
	VIEW_SDC=$(HANDOFF_WORK)/$(2).views.sdc VIEW_FILE=$(HANDOFF)/$(2)_$(3).lib \
	VIEW_LATENCY_FILE=$(HANDOFF)/$(2)_$(3).latency

# $(call handoff_abstract,FLOW,LEVEL)
handoff_abstract = $(1) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=$(2)_lef \
	LOG_DIR=$(HANDOFF_WORK)/logs VIEW_FILE=$(HANDOFF)/$(2).lef

# Every file of the hand-off, with what it was made from, for the manifest
HANDOFF_SOURCES = \
	dsg_top.odb=$(TOP_RESULTS)/6_final.odb \
	dsg_top.def=$(TOP_RESULTS)/6_final.def \
	dsg_top.gds=$(TOP_RESULTS)/6_final.gds \
	dsg_top.v=$(TOP_RESULTS)/6_final.v \
	dsg_top.lef=$(TOP_RESULTS)/6_final.odb \
	$(foreach corner,ss tt ff,dsg_top_$(corner).lib=$(TOP_RESULTS)/6_final.odb) \
	$(foreach corner,ss tt ff,dsg_top_$(corner).latency=$(TOP_RESULTS)/6_final.odb) \
	dsg_top_ss.spef=$(HANDOFF_TOP_PARASITICS)/SS.spef \
	dsg_top_tt.spef=$(HANDOFF_TOP_PARASITICS)/TT.spef \
	dsg_top_ff.spef=$(HANDOFF_TOP_PARASITICS)/FF.spef \
	dsg_top.func.sdc=$(TOP_SDC) \
	dsg_top.shift.sdc=$(TOP_SHIFT_SDC) \
	dsg_top.pins.csv=$(TOP_RESULTS)/6_final.odb \
	dsg_top.spares.csv=$(TOP_RESULTS)/6_final.odb \
	dsg_tile.odb=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	dsg_tile.def=$(HANDOFF_TILE_RESULTS)/6_final.def \
	dsg_tile.gds=$(HANDOFF_TILE_RESULTS)/6_final.gds \
	dsg_tile.v=$(HANDOFF_TILE_RESULTS)/6_final.v \
	dsg_tile.lef=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	$(foreach corner,ss tt ff,dsg_tile_$(corner).lib=$(HANDOFF_TILE_RESULTS)/6_final.odb) \
	$(foreach corner,ss tt ff,dsg_tile_$(corner).latency=$(HANDOFF_TILE_RESULTS)/6_final.odb) \
	dsg_tile_ss.spef=$(HANDOFF_TILE_PARASITICS)/SS.spef \
	dsg_tile_tt.spef=$(HANDOFF_TILE_PARASITICS)/TT.spef \
	dsg_tile_ff.spef=$(HANDOFF_TILE_PARASITICS)/FF.spef \
	dsg_tile.func.sdc=$(TILE_SDC) \
	dsg_tile.shift.sdc=$(TILE_SHIFT_SDC) \
	dsg_tile.pins.csv=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	dsg_tile.spares.csv=$(HANDOFF_TILE_RESULTS)/6_final.odb

.PHONY: handoff
handoff: final-top views-tile
	$(if $(strip $(HANDOFF)),,$(error HANDOFF names no folder))
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs

# Commit of the checkout
	git --no-optional-locks status --porcelain --untracked-files=no > $(HANDOFF_WORK)/changes
	echo "$$(git rev-parse --short=12 HEAD)$$(test -s $(HANDOFF_WORK)/changes && echo -modified)" > $(HANDOFF_WORK)/commit

# Sign-off parasitics, each newer than the layout it was extracted from
	for corner in SS TT FF; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		test $(HANDOFF_TILE_PARASITICS)/$$corner.spef -nt $(HANDOFF_TILE_RESULTS)/6_final.def || \
			{ echo "no $$corner parasitics of the routed tile in $(HANDOFF_TILE_PARASITICS): run make signoff"; exit 1; }; \
		test $(HANDOFF_TOP_PARASITICS)/$$corner.spef -nt $(TOP_RESULTS)/6_final.def || \
			{ echo "no $$corner parasitics of the routed top in $(HANDOFF_TOP_PARASITICS): run make signoff"; exit 1; }; \
		cp $(HANDOFF_TILE_PARASITICS)/$$corner.spef $(HANDOFF)/dsg_tile_$$name.spef || exit 1; \
		cp $(HANDOFF_TOP_PARASITICS)/$$corner.spef $(HANDOFF)/dsg_top_$$name.spef || exit 1; \
	done

# Routed databases, GDS and netlists
	for suffix in odb def gds v; do \
		cp $(HANDOFF_TILE_RESULTS)/6_final.$$suffix $(HANDOFF)/dsg_tile.$$suffix || exit 1; \
		cp $(TOP_RESULTS)/6_final.$$suffix $(HANDOFF)/dsg_top.$$suffix || exit 1; \
	done

# Constraints of both modes
	cp $(TILE_SDC) $(TILE_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC) $(HANDOFF)/

# Abstracts
	$(call handoff_abstract,$(HANDOFF_TILE_FLOW),dsg_tile)
	$(call handoff_abstract,$(TOP_FLOW),dsg_top)

# Timing views
	grep -v -e set_driving_cell -e scan_si $(TILE_SDC) > $(HANDOFF_WORK)/dsg_tile.views.sdc
	grep -v -e set_driving_cell -e scan_si $(TOP_SDC) > $(HANDOFF_WORK)/dsg_top.views.sdc
	$(call handoff_view,$(HANDOFF_TILE_FLOW),dsg_tile,ss)
	$(call handoff_view,$(HANDOFF_TILE_FLOW),dsg_tile,tt)
	$(call handoff_view,$(HANDOFF_TILE_FLOW),dsg_tile,ff)
	$(call handoff_view,$(TOP_FLOW),dsg_top,ss)
	$(call handoff_view,$(TOP_FLOW),dsg_top,tt) 'TYPICAL_LIB_FILES=$(HANDOFF_TOP_TYPICAL_LIBS)'
	$(call handoff_view,$(TOP_FLOW),dsg_top,ff)

# Pin orders
	ODB_FILE=$(HANDOFF_TILE_RESULTS)/6_final.odb PIN_FILE=$(HANDOFF)/dsg_tile.pins.csv \
		$(call layout_script,flow/handoff/pin_order.tcl) > $(HANDOFF_WORK)/logs/dsg_tile_pins.log || \
		{ tail -5 $(HANDOFF_WORK)/logs/dsg_tile_pins.log; exit 1; }
	ODB_FILE=$(TOP_RESULTS)/6_final.odb PIN_FILE=$(HANDOFF)/dsg_top.pins.csv \
		$(call layout_script,flow/handoff/pin_order.tcl) > $(HANDOFF_WORK)/logs/dsg_top_pins.log || \
		{ tail -5 $(HANDOFF_WORK)/logs/dsg_top_pins.log; exit 1; }

# Spare cells
	for level in dsg_tile dsg_top; do \
		results=$$(test $$level = dsg_tile && echo $(HANDOFF_TILE_RESULTS) || echo $(TOP_RESULTS)); \
		ODB_FILE=$$results/6_final.odb SPARE_FILE=$(HANDOFF)/$$level.spares.csv \
			$(call layout_script,flow/handoff/spares.tcl) > $(HANDOFF_WORK)/logs/$${level}_spares.log || \
			{ tail -5 $(HANDOFF_WORK)/logs/$${level}_spares.log; exit 1; }; \
	done

# Manifest
	{ echo "Hand-off of dsg_top and its tile dsg_tile, built $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo; \
	  echo "Base layers: $(HANDOFF_RELEASE), a full set of masks built from rtl/ at the commit below."; \
	  echo "dsg_tile.odb and dsg_top.odb are the routed databases from which a later metal-only change"; \
	  echo "starts (flow/eco/). Their spare cells, all free, are listed in dsg_tile.spares.csv and"; \
	  echo "dsg_top.spares.csv."; \
	  echo; \
	  printf '%-20s %11s  %-22s %s\n' file bytes commit "built from"; \
	  for entry in $(HANDOFF_SOURCES); do \
		file=$${entry%%=*}; \
		source=$${entry#*=}; \
		test -s $(HANDOFF)/$$file || { echo "$$file was not built" >&2; exit 1; }; \
		printf '%-20s %11d  %-22s %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(cat $(HANDOFF_WORK)/commit) \
			$${source#$(CURDIR)/}; \
	  done; } > $(HANDOFF)/MANIFEST
	test $$(ls $(HANDOFF) | wc -l) -eq $$(( $(words $(HANDOFF_SOURCES)) + 1 ))
	cat $(HANDOFF)/MANIFEST
