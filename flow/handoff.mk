# Hand-off views of both levels, from the routed layouts
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: final-top views-tile
	mkdir -p $(HANDOFF)
	grep -v set_driving_cell constraints/dsg_top.func.sdc > $(HANDOFF)/dsg_top.views.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=handoff_lef VIEW_FILE=$(HANDOFF)/dsg_top.lef
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=handoff_ss \
		CORNERS=slow VIEW_CORNER=ss VIEW_SDC=$(HANDOFF)/dsg_top.views.sdc VIEW_FILE=$(HANDOFF)/dsg_top_ss.lib
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/dsg_tile/views.tcl RUN_LOG_NAME_STEM=handoff_ff \
		CORNERS=fast VIEW_CORNER=ff VIEW_SDC=$(HANDOFF)/dsg_top.views.sdc VIEW_FILE=$(HANDOFF)/dsg_top_ff.lib
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dsg_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/dsg_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/dsg_top.spef
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/dsg_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/dsg_tile.spef
	cp constraints/dsg_top.func.sdc constraints/dsg_top.shift.sdc constraints/dsg_tile.func.sdc $(HANDOFF)/
	cp $(TILE_VIEWS)/dsg_tile.lef $(TILE_VIEWS)/dsg_tile_*.lib $(HANDOFF)/
	grep -E "^ *PIN " $(TILE_VIEWS)/dsg_tile.lef | awk '{print $$2}' > $(HANDOFF)/dsg_tile_pins.txt
