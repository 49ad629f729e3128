# the specification's Sizing section: cells per lane and in the top
CENSUS_ESTIMATES := 22000 15000

CENSUS_LANE_ENV = $(LANE_ENV) THREADS=$(CHECK_THREADS)
CENSUS_TOP_ENV = $(TOP_ENV) THREADS=$(CHECK_THREADS)
HOLD_LANE_ENV = $(LANE_LAYOUT_ENV) THREADS=$(CHECK_THREADS) HOLD_LOAD=load_corners.tcl \
	HOLD_DB=$(LANE_DIR)/final.odb HOLD_SPEF=$(LANE_DIR)/final.spef
HOLD_TOP_ENV = $(TOP_LAYOUT_ENV) THREADS=$(CHECK_THREADS) HOLD_LOAD=load_top.tcl \
	HOLD_DB=$(TOP_DIR)/final.odb HOLD_SPEF=$(TOP_DIR)/final.spef

# $(1) environment, $(2) input, $(3) name of the table
define census_count
	@$(1) CENSUS_INPUT=$(2) CENSUS_OUT=$(CENSUS_DIR)/$(3).tsv $(CHECK_PNR) scripts/cell_census.tcl \
		> $(CENSUS_DIR)/$(3).log 2>&1 || { tail -5 $(CENSUS_DIR)/$(3).log; exit 1; }
	@tail -1 $(CENSUS_DIR)/$(3).log
endef

# $(1) environment, $(2) level, $(3) corner
define census_hold
	@$(1) CORNERS=$(3) HOLD_OUT=$(CENSUS_DIR)/$(2)_hold_$(3).tsv HOLD_REPORT=$(CENSUS_DIR)/$(2)_hold_$(3).rpt \
		$(CHECK_PNR) scripts/hold_classes.tcl > $(CENSUS_DIR)/$(2)_hold_$(3).log 2>&1 \
		|| { tail -5 $(CENSUS_DIR)/$(2)_hold_$(3).log; exit 1; }
	@grep -h "^hold classes" $(CENSUS_DIR)/$(2)_hold_$(3).log
endef

# $(1) environment, $(2) level, $(3) database, $(4) stage
define census_scan_links
	@$(1) SCAN_LINKS_INPUT=$(3) SCAN_LINKS_OUT=$(CENSUS_DIR)/$(2)_scan_links_$(4).tsv $(CHECK_PNR) \
		scripts/scan_links.tcl > $(CENSUS_DIR)/$(2)_scan_links_$(4).log 2>&1 \
		|| { tail -5 $(CENSUS_DIR)/$(2)_scan_links_$(4).log; exit 1; }
	@tail -1 $(CENSUS_DIR)/$(2)_scan_links_$(4).log
endef

# The layouts are read as they stand and are named as no prerequisite, since make would otherwise
# run the layout stages again wherever a flow script is newer than a database.
# The grade stamps are read as they stand too, since the rule that writes them would hide a
# synthesis left from another period.
.PHONY: cell-counts cell-counts-grade

# every product, one after the other, each even when one before it fails
cell-counts:
	@failed=0; \
	for grade in $(GRADES); do \
		echo "== cell census of the $$grade product"; \
		$(MAKE) --no-print-directory cell-counts-grade GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

cell-counts-grade:
	@rm -rf $(CENSUS_DIR)
	@mkdir -p $(CENSUS_DIR)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_SYNTH),lane_synthesized)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_DIR)/6_place_detail.odb,lane_placed)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_DIR)/7_cts.odb,lane_clock_tree)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_DIR)/8_route_global.odb,lane_global_route)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_DIR)/10_eco.odb,lane_eco)
	$(call census_count,$(CENSUS_LANE_ENV),$(LANE_DIR)/final.odb,lane_routed)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_SYNTH),top_synthesized)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_DIR)/6_place_detail.odb,top_placed)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_DIR)/7_cts.odb,top_clock_tree)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_DIR)/8_route_global.odb,top_global_route)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_DIR)/10_eco.odb,top_eco)
	$(call census_count,$(CENSUS_TOP_ENV),$(TOP_DIR)/final.odb,top_routed)
	$(call census_hold,$(HOLD_LANE_ENV),lane,slow)
	$(call census_hold,$(HOLD_LANE_ENV),lane,fast)
	$(call census_hold,$(HOLD_TOP_ENV),top,slow)
	$(call census_hold,$(HOLD_TOP_ENV),top,fast)
	$(call census_scan_links,$(CENSUS_LANE_ENV),lane,$(LANE_DIR)/8_route_global.odb,global_route)
	$(call census_scan_links,$(CENSUS_LANE_ENV),lane,$(LANE_DIR)/final.odb,routed)
	$(call census_scan_links,$(CENSUS_TOP_ENV),top,$(TOP_DIR)/8_route_global.odb,global_route)
	$(call census_scan_links,$(CENSUS_TOP_ENV),top,$(TOP_DIR)/final.odb,routed)
	@python3 scripts/scan_links.py --dir $(CENSUS_DIR) --out $(CENSUS_DIR)/scan_links.rst
	@python3 scripts/cell_census.py --dir $(CENSUS_DIR) --estimates $(CENSUS_ESTIMATES) \
		--synthesis $(LANE_SYNTH_DIR)/cell_count.txt $(TOP_SYNTH_DIR)/cell_count.txt \
		--grade $(GRADE) --expect-period $(GRADE_PERIOD) \
		--stamp $(LANE_SYNTH_DIR)/grade.stamp $(TOP_SYNTH_DIR)/grade.stamp \
		--out $(CENSUS_DIR)/cell_census.rst
