FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4
include tools/pnr.mk

# the instance prefix of the spare cells, from the lane's layout settings (the top's is the same)
SPARE_PREFIX := $(shell echo 'source flow/encoder_lane.tcl; puts $$spare_prefix' | tclsh)
ifeq ($(SPARE_PREFIX),)
$(error flow/encoder_lane.tcl gives no spare_prefix)
endif

# memories from the macro set: the product's reorder bank memory and the CDF memory
MACRO_DIR ?= build/macros
MEMORY_LEFS = $(MACRO_DIR)/lef/$(BANK_MEMORY).lef $(MACRO_DIR)/lef/fakeram_256x128.lef
MEMORY_LIBS = $(MACRO_DIR)/lib/$(BANK_MEMORY).lib $(MACRO_DIR)/lib/fakeram_256x128.lib

# lane
LANE_NETLIST ?= $(LANE_SYNTH)
LANE_SDC ?= constraints/encoder_lane.sdc
LANE_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) DESIGN=encoder_lane \
	OUT=$(LANE_DIR) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) TIMING_MODE=func \
	MACRO_LEFS="$(MEMORY_LEFS)" MACRO_LIBS="$(MEMORY_LIBS)"
LANE_COMMON = flow/load.tcl flow/cells.tcl flow/spare_cells.tcl flow/encoder_lane.tcl
LANE_PLACED_NETLIST = $(LANE_DIR)/6_place_detail.v
LANE_PLACED_DEF = $(LANE_DIR)/6_place_detail.def

# top, with the lanes as blocks from the routed lane's abstract
TOP_NETLIST ?= $(TOP_SYNTH)
TOP_SDC ?= constraints/entropy_encoder.sdc
LANE_VIEWS = $(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/encoder_lane_slow.lib
TOP_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) DESIGN=entropy_encoder \
	OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) TIMING_MODE=func \
	MACRO_LEFS="$(MEMORY_LEFS) $(TOP_LANE_LEF)" \
	MACRO_LIBS="$(MEMORY_LIBS) $(LANE_DIR)/encoder_lane_slow.lib"
TOP_COMMON = flow/load.tcl flow/cells.tcl flow/spare_cells.tcl flow/entropy_encoder.tcl
TOP_LANE_LEF = $(LANE_DIR)/encoder_lane.lef

# one stage: its script, its log beside its database, and the log's tail on failure
define stage
	@mkdir -p $(dir $@)
	@echo "$(2) -> $@"
	@$(1) $(or $(3),$(PNR)) flow/$(2).tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

.PHONY: lane-floorplan lane-place lane-abstract lane-route-trial lane-picture
.PHONY: top-floorplan top-place top-picture check-floorplan

lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-place: $(LANE_DIR)/reports/placed_timing.rpt
lane-abstract: $(LANE_VIEWS)
lane-route-trial: $(LANE_DIR)/route_trial.odb
lane-picture: runs/$(LANE_NAME)_routed.png
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/reports/placed_timing.rpt
top-picture: runs/$(TOP_NAME)_placed.png runs/$(TOP_NAME)_routed.png

$(LANE_DIR)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_SDC) flow/floorplan_lane.tcl $(LANE_COMMON)
	$(call stage,$(LANE_ENV),floorplan_lane)

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(LANE_VIEWS) flow/floorplan_top.tcl flow/regions.tcl $(TOP_COMMON)
	$(call stage,$(TOP_ENV),floorplan_top)

# the placement stages are the same at both levels, each from the database before it
define place_rules
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/$(3).odb flow/$(4).tcl $$($(1)_COMMON)
	$$(call stage,$$($(1)_ENV),$(4))
endef
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),2_scan_swap,1_floorplan,scan_swap)))
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),3_place_initial,2_scan_swap,place_initial)))
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),4_scan_stitch,3_place_initial,scan_stitch)))
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),5_place,4_scan_stitch,place)))
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),5_spares,5_place,spares)))
$(foreach level,LANE TOP,$(eval $(call place_rules,$(level),6_place_detail,5_spares,place_detail)))

$(LANE_DIR)/reports/placed_timing.rpt: $(LANE_DIR)/6_place_detail.odb flow/report_placed.tcl $(LANE_COMMON)
	$(call stage,$(LANE_ENV),report_placed)

$(TOP_DIR)/reports/placed_timing.rpt: $(TOP_DIR)/6_place_detail.odb flow/report_placed.tcl $(TOP_COMMON)
	$(call stage,$(TOP_ENV),report_placed)

$(LANE_DIR)/route_trial.odb: $(LANE_DIR)/6_place_detail.odb flow/route_trial.tcl $(LANE_COMMON)
	$(call stage,$(LANE_ENV) PNR_CHECKS=,route_trial,$(PNR_TRIAL))

# pictures of the routed lane and the placed top for the run records, from the DEF in OpenROAD's
# viewer, which needs no display. Below about 450 pixels across the lane it leaves out the cells.
runs/$(LANE_NAME)_routed.png: $(LANE_DIR)/final.def flow/picture.tcl flow/cells.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MEMORY_LEFS)" PICTURE_DEF=$(LANE_DIR)/final.def \
		PICTURE_PNG=$@ PICTURE_WIDTH=460 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
		> $(LANE_DIR)/picture.log 2>&1 || { tail -20 $(LANE_DIR)/picture.log; exit 1; }

runs/$(TOP_NAME)_placed.png: $(TOP_DIR)/6_place_detail.odb flow/picture.tcl flow/cells.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MEMORY_LEFS) $(LANE_DIR)/encoder_lane.lef" \
		PICTURE_DEF=$(TOP_DIR)/6_place_detail.def PICTURE_PNG=$@ PICTURE_WIDTH=900 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

runs/$(TOP_NAME)_routed.png: $(TOP_DIR)/final.def $(TOP_LANE_LEF) flow/picture.tcl flow/cells.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MEMORY_LEFS) $(TOP_LANE_LEF)" \
		PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=600 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
		> $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# floorplan and scan targets of the placed levels
# the kit's cells of the thresholds that the grade uses: SLVT in the 1 GHz grade only
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(if $(filter 1ghz,$(GRADE)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef)

.PHONY: check-floorplan-lane check-floorplan-top check-regions-fault
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE_DIR)/6_place_detail.odb
	python3 scripts/check_floorplan.py --settings flow/encoder_lane.tcl --lef $(KIT_LEFS) $(MEMORY_LEFS) \
		--floorplan $(LANE_DIR)/1_floorplan.def --placed $(LANE_DIR)/6_place_detail.def

check-floorplan-top: $(TOP_DIR)/6_place_detail.odb
	python3 scripts/check_floorplan.py --settings flow/entropy_encoder.tcl \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE_DIR)/encoder_lane.lef \
		--floorplan $(TOP_DIR)/1_floorplan.def --placed $(TOP_DIR)/6_place_detail.def

# the top floorplan's region check seen to pass the compact die's strip regions and to fail on the
# 230 um east strip region of the other products there; it needs no layout
check-regions-fault:
	GRADE=compact tclsh tests/regions_fault.tcl

# the floorplan check seen to fail on the placed lane with a spare cluster removed, and with the
# clock pin of a spare register untied
SPARE_FAULT_DIR = $(LANE_DIR)/spare_fault
.PHONY: check-floorplan-fault
check-floorplan-fault: $(LANE_DIR)/6_place_detail.odb
	@mkdir -p $(SPARE_FAULT_DIR)
	@python3 scripts/spare_fault.py --def $(LANE_PLACED_DEF) --remove $(SPARE_PREFIX)00_ --out $(SPARE_FAULT_DIR)/removed.def
	@python3 scripts/spare_fault.py --def $(LANE_PLACED_DEF) --untie $(SPARE_PREFIX)00_flop CLK --out $(SPARE_FAULT_DIR)/untied.def
	@for fault in removed untied; do \
		if python3 scripts/check_floorplan.py --settings flow/encoder_lane.tcl --lef $(KIT_LEFS) $(MEMORY_LEFS) \
			--floorplan $(LANE_DIR)/1_floorplan.def --placed $(SPARE_FAULT_DIR)/$$fault.def \
			> $(SPARE_FAULT_DIR)/$$fault.log 2>&1; then \
			cat $(SPARE_FAULT_DIR)/$$fault.log; echo "check-floorplan-fault: the check passed the $$fault spare"; exit 1; \
		fi; \
		grep '^MISS' $(SPARE_FAULT_DIR)/$$fault.log; \
	done
	@grep -q '^MISS encoder_lane: 19 whole spare clusters, where the grid plans 20' $(SPARE_FAULT_DIR)/removed.log || \
		{ echo "check-floorplan-fault: the check failed without counting the removed cluster"; exit 1; }
	@grep -q '^MISS encoder_lane: the spare input $(SPARE_PREFIX)00_flop/CLK is not tied' $(SPARE_FAULT_DIR)/untied.log || \
		{ echo "check-floorplan-fault: the check failed without naming the untied clock pin"; exit 1; }
	@echo "check-floorplan-fault: the check fails on a removed cluster and on an untied spare clock pin, as it must"

# the floorplan check's ECO mode seen to pass a spare NAND that the ECO's list names and to fail when
# the list names another spare instead; no ECO database exists here, so the placed lane stands in as
# the start and one spare is used on its port nets as an ECO would use it
ECO_FAULT_SPARE = $(SPARE_PREFIX)00_nand_0
ECO_FAULT_OTHER = $(SPARE_PREFIX)01_nand_0
ECO_FAULT_PINS = A=in_valid B=pull_valid Y=load_fault
ECO_FAULT_CHECK = python3 scripts/check_floorplan.py --settings flow/encoder_lane.tcl --lef $(KIT_LEFS) $(MEMORY_LEFS) \
	--floorplan $(LANE_DIR)/1_floorplan.def --placed $(SPARE_FAULT_DIR)/eco_used.def --start $(LANE_PLACED_DEF)
.PHONY: check-floorplan-eco-fault
check-floorplan-eco-fault: $(LANE_DIR)/6_place_detail.odb
	@mkdir -p $(SPARE_FAULT_DIR)
	@python3 scripts/spare_fault.py --def $(LANE_PLACED_DEF) --use $(ECO_FAULT_SPARE) $(ECO_FAULT_PINS) \
		--out $(SPARE_FAULT_DIR)/eco_used.def
	@printf '# instance\tcell\tcluster\tconnections\n%s\tNAND2xp5_ASAP7_75t_L\t0\t%s\n' \
		$(ECO_FAULT_SPARE) '$(ECO_FAULT_PINS)' > $(SPARE_FAULT_DIR)/eco_listed.tsv
	@printf '# instance\tcell\tcluster\tconnections\n%s\tNAND2xp5_ASAP7_75t_L\t1\t%s\n' \
		$(ECO_FAULT_OTHER) '$(ECO_FAULT_PINS)' > $(SPARE_FAULT_DIR)/eco_other.tsv
	@$(ECO_FAULT_CHECK) --eco-spares $(SPARE_FAULT_DIR)/eco_listed.tsv > $(SPARE_FAULT_DIR)/eco_listed.log 2>&1 || \
		{ cat $(SPARE_FAULT_DIR)/eco_listed.log; echo "check-floorplan-eco-fault: the check failed a spare that the ECO's list names"; exit 1; }
	@grep '^spares: cluster 00: nand_0 used' $(SPARE_FAULT_DIR)/eco_listed.log || \
		{ echo "check-floorplan-eco-fault: the check did not report $(ECO_FAULT_SPARE) as used"; exit 1; }
	@if $(ECO_FAULT_CHECK) --eco-spares $(SPARE_FAULT_DIR)/eco_other.tsv > $(SPARE_FAULT_DIR)/eco_other.log 2>&1; then \
		cat $(SPARE_FAULT_DIR)/eco_other.log; echo "check-floorplan-eco-fault: the check passed a used spare that the ECO's list does not name"; exit 1; \
	fi
	@grep '^MISS' $(SPARE_FAULT_DIR)/eco_other.log
	@grep -q '^MISS encoder_lane: the unlisted spare $(ECO_FAULT_SPARE): ' $(SPARE_FAULT_DIR)/eco_other.log || \
		{ echo "check-floorplan-eco-fault: the check failed without naming the unlisted spare $(ECO_FAULT_SPARE)"; exit 1; }
	@echo "check-floorplan-eco-fault: the check passes a listed spare and fails on an unlisted one, as it must"

# lane from the clock tree to GDS and its views: both modes at the slow and fast corners, and the
# routing stages on more threads
ROUTE_THREADS ?= 8
LANE_LAYOUT_ENV = $(LANE_ENV) TIMING_MODES="func shift" CORNERS="slow fast"
LANE_LAYOUT_COMMON = flow/load_corners.tcl flow/cells.tcl flow/spare_cells.tcl flow/encoder_lane.tcl $(PNR_OPTIONS)
LANE_VIEW_LIBS = $(foreach corner,slow typical fast,$(LANE_DIR)/encoder_lane_$(corner).lib)

.PHONY: lane-cts lane-route lane-eco lane-final lane-views

lane-cts: $(LANE_DIR)/7_cts.odb
lane-route: $(LANE_DIR)/9_route.odb
lane-eco: $(LANE_DIR)/10_eco.odb
lane-final: $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
lane-views: $(LANE_DIR)/encoder_lane.lef $(LANE_VIEW_LIBS)

$(LANE_DIR)/7_cts.odb: $(LANE_DIR)/6_place_detail.odb flow/cts.tcl flow/clock_gates.tcl flow/scan_order.tcl \
		$(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV),cts,$(PNR_LAYOUT))

$(LANE_DIR)/8_route_global.odb: $(LANE_DIR)/7_cts.odb flow/route_global.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV) THREADS=$(ROUTE_THREADS),route_global,$(PNR_LAYOUT))

$(LANE_DIR)/9_route.odb: $(LANE_DIR)/8_route_global.odb flow/route_detail.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV) THREADS=$(ROUTE_THREADS),route_detail,$(PNR_LAYOUT))

$(LANE_DIR)/10_eco.odb: $(LANE_DIR)/9_route.odb flow/eco.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV) THREADS=$(ROUTE_THREADS),eco,$(PNR_LAYOUT))

$(LANE_DIR)/final.odb $(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.spef &: \
		$(LANE_DIR)/10_eco.odb flow/finish.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV),finish,$(PNR_LAYOUT))

# the kit's cells are merged from its GDS; the memories have none in the kit and keep their LEF view
KIT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(if $(filter 1ghz,$(GRADE)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram.*' --out $@ \
		> $(LANE_DIR)/final_gds.log 2>&1 || { tail -20 $(LANE_DIR)/final_gds.log; exit 1; }

# each timing view in a session of its own, from the constraints without driving cells; the slow
# session also writes the abstract and the mean clock latency at the lane's registers
$(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/encoder_lane_slow.lib $(LANE_DIR)/encoder_lane_clock.tcl &: \
		$(LANE_DIR)/final.odb $(LANE_DIR)/final.spef \
		flow/views.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV) TIMING_MODES=func CORNERS=slow TIMING_VIEWS=1,views,$(PNR_LAYOUT))

# the CDF memory's address at SS: the longest path to each bit and where its hold cells stand
.PHONY: lane-cdf-report
lane-cdf-report: $(LANE_DIR)/reports/cdf_address.rpt

# the CDF memory's address at SS, from sign-off's extraction of the lane once it has run
CDF_SPEF = $(firstword $(wildcard build/signoff/$(LANE_NAME)/parasitics/SS.spef) $(LANE_DIR)/final.spef)
$(LANE_DIR)/reports/cdf_address.rpt: $(LANE_DIR)/final.odb $(CDF_SPEF) flow/report_cdf_address.tcl \
		$(LANE_LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call stage,$(LANE_LAYOUT_ENV) TIMING_MODES=func CORNERS=slow CDF_SPEF=$(CDF_SPEF),report_cdf_address,$(PNR_LAYOUT))
	@grep -h "^cdf address" $(LANE_DIR)/reports/cdf_address.log

$(LANE_DIR)/encoder_lane_typical.lib $(LANE_DIR)/encoder_lane_fast.lib: $(LANE_DIR)/encoder_lane_%.lib: \
		$(LANE_DIR)/final.odb $(LANE_DIR)/final.spef flow/views.tcl $(LANE_LAYOUT_COMMON)
	$(call stage,$(LANE_LAYOUT_ENV) TIMING_MODES=func CORNERS=$* TIMING_VIEWS=1,views,$(PNR_LAYOUT))

# top from the clock tree to GDS: both modes at the slow and fast corners, each corner with the
# lane's own view of it, and the routing stages on more threads
TOP_ROUTE_THREADS ?= 8
TOP_LAYOUT_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) DESIGN=entropy_encoder \
	OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) TIMING_MODES="func shift" CORNERS="slow fast" \
	MACRO_LEFS="$(MEMORY_LEFS) $(TOP_LANE_LEF)" MACRO_LIBS="$(MEMORY_LIBS)" \
	LANE_VIEW=$(LANE_DIR)/encoder_lane_CORNER.lib LANE_CLOCK=$(LANE_DIR)/encoder_lane_clock.tcl
TOP_LAYOUT_COMMON = flow/load_top.tcl flow/cells.tcl flow/spare_cells.tcl flow/entropy_encoder.tcl $(PNR_OPTIONS) $(LANE_DIR)/encoder_lane_slow.lib \
	$(LANE_DIR)/encoder_lane_fast.lib $(LANE_DIR)/encoder_lane_clock.tcl

.PHONY: top-cts top-route top-eco top-final

top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/9_route.odb
top-eco: $(TOP_DIR)/10_eco.odb
top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_place_detail.odb flow/cts_top.tcl flow/clock_gates.tcl flow/scan_order.tcl \
		$(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV),cts_top,$(PNR_TOP_LAYOUT))

$(TOP_DIR)/8_route_global.odb: $(TOP_DIR)/7_cts.odb flow/route_global_top.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV) THREADS=$(TOP_ROUTE_THREADS),route_global_top,$(PNR_TOP_LAYOUT))

$(TOP_DIR)/9_route.odb: $(TOP_DIR)/8_route_global.odb flow/route_detail_top.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV) THREADS=$(TOP_ROUTE_THREADS),route_detail_top,$(PNR_TOP_LAYOUT))

$(TOP_DIR)/10_eco.odb: $(TOP_DIR)/9_route.odb flow/eco_top.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV) THREADS=$(TOP_ROUTE_THREADS),eco_top,$(PNR_TOP_LAYOUT))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: \
		$(TOP_DIR)/10_eco.odb flow/finish_top.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV),finish_top,$(PNR_TOP_LAYOUT))

# the top streamed with the kit's cells, the lanes keeping their abstract, which then gives way to
# the lane's own GDS
TOP_KIT_GDS = $(KIT_GDS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_LANE_LEF) $(LANE_DIR)/final.gds scripts/gds_merge.py scripts/gds_blocks.py
	python3 scripts/gds_merge.py --def $(TOP_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) --gds $(TOP_KIT_GDS) \
		--allow-empty 'fakeram.*|encoder_lane' --out $(TOP_DIR)/final_stream.gds > $(TOP_DIR)/final_gds.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/final_gds.log; exit 1; }
	python3 scripts/gds_blocks.py --gds $(TOP_DIR)/final_stream.gds --block encoder_lane=$(LANE_DIR)/final.gds \
		--out $@ >> $(TOP_DIR)/final_gds.log 2>&1 || { tail -20 $(TOP_DIR)/final_gds.log; exit 1; }


# Static drop of the placed top at the product's bumps, each lane drawing the power of its sign-off
# run. Sign-off extracts routed wires for its power, so this is the first look at a die's bump grid
# before routing. It reads the placed top and the lane's report as they stand.
TOP_IR_DIR = $(TOP_DIR)/ir_placed
.PHONY: top-ir-placed
top-ir-placed:
	@mkdir -p $(TOP_IR_DIR)
	@python3 -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
		print("\n".join(f"{net} {x} {y}" for net in ("VDD", "VSS") for layer, x, y in sources[net]))' \
		$(TOP_BUMPS) > $(TOP_IR_DIR)/points.txt
	@$(TOP_ENV) IR_DATABASE=$(TOP_DIR)/6_place_detail.odb IR_POINTS=$(TOP_IR_DIR)/points.txt IR_OUT=$(TOP_IR_DIR) \
		IR_REPORT=$(TOP_IR_DIR)/ir.txt IR_LANE_MW=$$(python3 -c 'import json, sys; \
		print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' build/signoff/$(LANE_NAME)/report.json) \
		$(PNR_IR) flow/ir_placed.tcl > $(TOP_IR_DIR)/ir.log 2>&1 || { tail -20 $(TOP_IR_DIR)/ir.log; exit 1; }
	@cat $(TOP_IR_DIR)/ir.txt
