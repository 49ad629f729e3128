.PHONY: floorplan-picture

# floorplan of the grade's routed top for the README, without the top's routing. It reads the routed
# DEFs as they stand and names none of them as a prerequisite, so that asking for the picture never
# starts the layout stages that make them.
floorplan-picture:
	python3 scripts/floorplan_picture.py --top $(TOP_DIR)/final.def \
		--lane $(LANE_DIR)/final.def --lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) \
		--settings flow/entropy_encoder.tcl --width 900 --out runs/$(TOP_NAME)_floorplan.png
