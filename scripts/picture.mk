.PHONY: floorplan-picture

# floorplan of the grade's routed top for the README, without the top's routing. It reads the routed
# DEFs as they stand and names none of them as a prerequisite, so that asking for the picture never
# starts the layout stages that make them.
floorplan-picture:
	python3 scripts/floorplan_picture.py --top $(TOP_DIR)/final.def \
		--lane $(LANE_DIR)/final.def --lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) \
		--settings flow/entropy_encoder.tcl --width 900 --out runs/$(TOP_NAME)_floorplan.png

# the lane's routing trial over its placed DEF, whole and in a window in microns (by default the
# 128x64 derivative's channel from bank 0's pin edge to the CDF memory). Like the floorplan, it reads
# the trial's reports as they stand and starts no layout stage.
TRIAL_WINDOW ?= 14 60 50 113.4
TRIAL_PICTURE = python3 scripts/route_trial_picture.py --def $(LANE_PLACED_DEF) --lef $(KIT_LEFS) $(MEMORY_LEFS) \
	--congestion $(LANE_DIR)/reports/route_trial_congestion.rpt --drc $(LANE_DIR)/reports/route_trial_drc.rpt

.PHONY: lane-trial-picture
lane-trial-picture:
	$(TRIAL_PICTURE) --width 700 --out runs/$(LANE_NAME)_route_trial.png
	$(TRIAL_PICTURE) --width 700 --window $(TRIAL_WINDOW) --out runs/$(LANE_NAME)_route_trial_pins.png

# the same floorplan with the spare clusters of the top and of every lane marked
.PHONY: spare-picture
spare-picture:
	python3 scripts/floorplan_picture.py --top $(TOP_DIR)/final.def \
		--lane $(LANE_DIR)/final.def --lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) \
		--settings flow/entropy_encoder.tcl --spares $(SPARE_PREFIX) --width 900 --out runs/$(TOP_NAME)_spares.png

# the integration notes' list of spare clusters, from the spare stage's lists of both levels in both
# grades, which must agree, in the derivative and in the compact product
.PHONY: spare-list
spare-list:
	python3 scripts/spare_list.py --lane build/lane/5_spares.tsv build/lane_1ghz/5_spares.tsv \
		--top build/top/5_spares.tsv build/top_1ghz/5_spares.tsv \
		--derivative-lane build/lane_128x64/5_spares.tsv --derivative-top build/top_128x64/5_spares.tsv \
		--compact-lane build/lane_compact/5_spares.tsv --compact-top build/top_compact/5_spares.tsv \
		--widths $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --prefix $(SPARE_PREFIX) --out doc/spare_clusters.rst
