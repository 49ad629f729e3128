# ECO 2, message flags on acknowledgements, as a metal-only change of the routed top of release 2.1 in
# each grade. The patches are applied to a copy of the sources, never to the tree, which keeps
# building release 2.1; the copy is the same in both grades, and each grade synthesizes the patched
# top at its own period as the reference for equivalence.
ECO2_DIR := build/eco2
ECO2_TREE := $(ECO2_DIR)/tree
ECO2_PATCHES ?= eco/ack_message_flags/rtl.patch eco/ack_message_flags/test.patch
ECO2_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/models/*.v model/*.py model/tests/*.py) \
	tests/gen_cases.py tests/cases/README.rst
ECO2_CASES := $(ECO2_TREE)/tests/cases/
ECO2_NAME := entropy_encoder$(GRADE_SUFFIX)_eco2
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth/entropy_encoder$(GRADE_SUFFIX)
ECO2_SYNTH := $(ECO2_SYNTH_DIR)/synth.v
ECO2_TOP := $(ECO2_DIR)/top$(GRADE_SUFFIX)
ifeq ($(GRADE),800mhz)
ECO2_DESIGN := eco/ack_message_flags/design.json
else
ECO2_DESIGN := $(ECO2_DIR)/designs/$(GRADE)/design.json
$(ECO2_DESIGN): eco/ack_message_flags/design.json scripts/grade_design.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ps $(GRADE_PERIOD) --out $@
endif

.PHONY: eco2-tree eco2-design eco2-synth eco2-layout eco2-model-test eco2-bench eco2-lock eco2-early \
	eco2-signoff eco2-checks eco2-signoff-grade eco2-floorplan-fault

eco2-tree: $(ECO2_TREE)/applied
eco2-design: $(ECO2_DESIGN)
eco2-synth: $(ECO2_SYNTH)
eco2-layout: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_TOP)/reports/route_diff.txt

# the copy with both patches, and every case written again by the patched model and generator
$(ECO2_TREE)/applied: $(ECO2_PATCHES) $(ECO2_SOURCES)
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp -r rtl tb model tests $(ECO2_TREE)/
	rm -rf $(ECO2_TREE)/model/__pycache__ $(ECO2_TREE)/model/tests/__pycache__
	for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -d $(ECO2_TREE) < $$patch || exit 1; \
	done
	cd $(ECO2_TREE) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	touch $@

eco2-model-test: $(ECO2_TREE)/applied
	cd $(ECO2_TREE) && python3 -m pytest -q model/tests

# synthesis of the patched top with the frozen script and constraints, at the grade's period
$(ECO2_SYNTH_DIR)/sources.f: eco/ack_message_flags/design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(eval $(call synthesis_rule,entropy_encoder,$(ECO2_SYNTH_DIR)))
$(ECO2_SYNTH_DIR)/grade.stamp: FORCE
	@mkdir -p $(@D)
	@echo "grade $(GRADE) core_clk $(GRADE_PERIOD) ps" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: grade $(GRADE), $(GRADE_PERIOD) ps"; fi
$(ECO2_SYNTH): $(ECO2_TREE)/applied

# the lock, the design and the bench of the patched copy, which need no layout
eco2-bench: $(ECO2_TREE)/applied $(ECO2_DESIGN)
	signoff run signoff/$(ECO2_NAME).toml --only lock,design,bench --out $(EARLY_OUT)/$(ECO2_NAME)_bench

eco2-lock: $(ECO2_TREE)/applied $(ECO2_DESIGN)
	signoff run signoff/$(ECO2_NAME).toml --only lock,design --out $(EARLY_OUT)/$(ECO2_NAME)_lock

# the ECO stage on the grade's routed 2.1 top, and its GDS as the top's is streamed
$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO2_TOP)/eco_spares.tsv &: \
		$(TOP_DIR)/final.odb flow/eco_ack_message_flags.tcl flow/eco_spares.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV) OUT=$(ECO2_TOP) START=$(TOP_DIR)/final.odb SPARE_LIST=$(TOP_DIR)/5_spares.tsv \
		THREADS=$(TOP_ROUTE_THREADS),eco_ack_message_flags,$(PNR_TOP_LAYOUT))

# the nets whose wiring differs from the 2.1 top's, and the layers, so the masks, that differ
$(ECO2_TOP)/reports/route_diff.txt: $(ECO2_TOP)/final.def $(TOP_DIR)/final.def scripts/route_diff.py
	python3 scripts/route_diff.py --start $(TOP_DIR)/final.def --final $(ECO2_TOP)/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@grep "^route_diff\|^masks" $@

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(TOP_LANE_LEF) $(LANE_DIR)/final.gds scripts/gds_merge.py scripts/gds_blocks.py
	python3 scripts/gds_merge.py --def $(ECO2_TOP)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) --gds $(TOP_KIT_GDS) \
		--allow-empty 'fakeram.*|encoder_lane' --out $(ECO2_TOP)/final_stream.gds > $(ECO2_TOP)/final_gds.log 2>&1 \
		|| { tail -20 $(ECO2_TOP)/final_gds.log; exit 1; }
	python3 scripts/gds_blocks.py --gds $(ECO2_TOP)/final_stream.gds --block encoder_lane=$(LANE_DIR)/final.gds \
		--out $@ >> $(ECO2_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO2_TOP)/final_gds.log; exit 1; }

# sign-off of the grade's ECO top, with the grade's 2.1 lane
SIGNOFF_ECO2_FILES = $(ECO2_SYNTH) $(ECO2_DESIGN) $(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(TOP_DIR)/final.def \
	$(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/final.gds $(LANE_VIEW_LIBS)
signoff-inputs: $(SIGNOFF_ECO2_FILES)

eco2-signoff: $(SIGNOFF_ECO2_FILES)
	signoff run signoff/$(ECO2_NAME).toml $(SIGNOFF_OPTIONS)

# the project's checks with the ECO top in place of the 2.1 top: its netlist and wires as its sign-off
# wrote them, the floorplan check in its ECO mode, and the bench runs on the patched copy
ECO2_CHECKS = TOP_SIGNOFF_NAME=$(ECO2_NAME) CHECK_DIR=$(ECO2_DIR)/checks$(GRADE_SUFFIX) \
	CHECK_TOP_DEF=$(ECO2_TOP)/final.def \
	CHECK_FLOORPLAN_TOP="--eco-spares $(ECO2_TOP)/eco_spares.tsv --start $(TOP_DIR)/final.def" \
	BENCH_DESIGN=$(ECO2_DESIGN) BENCH_DIR=$(ECO2_DIR)/bench/$(GRADE) BENCH_PLUSARGS=+cases=$(ECO2_CASES)

eco2-checks: $(ECO2_TREE)/applied $(ECO2_DESIGN)
	$(MAKE) --no-print-directory checks CHECK_FROM=signoff $(ECO2_CHECKS)

eco2-signoff-grade: eco2-signoff
	$(MAKE) --no-print-directory eco2-checks

# hand-off of the grade's 2.1 lane with the ECO top, into a folder of its own
ECO2_HANDOFF = HANDOFF_DIR=build/handoff$(GRADE_SUFFIX)_eco2 HANDOFF_TOP=$(ECO2_TOP) \
	HANDOFF_TOP_CONFIG=signoff/$(ECO2_NAME).toml HANDOFF_TOP_SIGNOFF=$(ECO2_NAME) \
	HANDOFF_MORE_SOURCES="eco/ack_message_flags/eco.mk eco/ack_message_flags/rtl.patch eco/ack_message_flags/test.patch \
	eco/ack_message_flags/design.json flow/eco_ack_message_flags.tcl flow/eco_spares.tcl"

.PHONY: eco2-handoff eco2-handoff-check
eco2-handoff:
	$(MAKE) --no-print-directory handoff-grade $(ECO2_HANDOFF)

eco2-handoff-check:
	$(MAKE) --no-print-directory handoff-check-grade $(ECO2_HANDOFF)

# the region of the ECO, with its nets' wiring and the spares that it uses, for the run record. It
# reads the ECO's DEF as it stands and names none of the layout files as prerequisites.
.PHONY: eco2-picture
eco2-picture:
	python3 scripts/eco_picture.py --def $(ECO2_TOP)/final.def --eco-spares $(ECO2_TOP)/eco_spares.tsv \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) --prefix $(SPARE_PREFIX) --width 1000 \
		--out runs/$(ECO2_NAME)_wiring.png
