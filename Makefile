SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := encoder_lane entropy_encoder
DEPTHS := 8 12 16 20 24
RTL_FILES := $(wildcard rtl/*/*.sv)

STAGES := floorplan place cts route final views

include grade.mk
include tools/tools.mk
ifneq ($(wildcard tools/bench.mk),)
include tools/bench.mk
endif
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/handoff.mk
else
$(foreach stage,$(STAGES),lane-$(stage) top-$(stage)) check-floorplan:
	@echo "$@: the layout stages are not written yet"; exit 1
endif
include scripts/checks.mk
include scripts/picture.mk
include scripts/census.mk
include eco/ack_message_flags/eco.mk
include eco/ack_message_flags/bench_fault.mk


.PHONY: $(STAGES) help macros check-macros synth synth-lane synth-top depth-trial equivalence-lane equivalence-lane-placed \
	model-test bench bench-lane bench-top mutants early early-lane early-top signoff signoff-lane signoff-top \
	ci clean

help:
	@echo "make ci              model tests, bench, each grade's lane to global placement, equivalence, early sign-off"
	@echo "make signoff         both grades, every level to GDS and ECO 2 on each top, sign-off of each and the project's checks"
	@echo "make eco2-layout     ECO 2 on the grade's routed 2.1 top, into build/eco2/top[_1ghz]"
	@echo "make handoff         hand-off views of both grades' signed levels, with a manifest"
	@echo "make handoff-check   each grade's hand-off abstracts and Liberty views read by the layout tool and the timer"
	@echo "make cell-counts     every cell of both grades' levels counted by stage, class and threshold"
	@echo "make synth           synthesis of both levels of the grade into build/synth/LEVEL[_1ghz]"
	@echo "make trial-synthesis both levels of the grade with and without SLVT, and the worst slack by unit"
	@echo "make lane-cdf-report the CDF memory's address paths of the grade's routed lane and their hold cells"
	@echo "make depth-trial     lane synthesis at each substream FIFO depth"
	@echo "GRADE=1ghz           the 1 GHz grade for any target of one grade (default 800mhz)"

# macro set
macros: build/macros/macros.json

build/macros/macros.json: scripts/macro_set.py
	python3 scripts/macro_set.py --out build/macros

check-macros: macros
	python3 scripts/check_macros.py build/macros/lef build/macros/lib build/macros/verilog \
		$(wildcard build/synth/*/synth.v) $(wildcard build/lane*/*.def build/top*/*.def)

# design files of the grade: the committed ones in the 800 MHz grade, with the core period of the
# grade otherwise
ifeq ($(GRADE),800mhz)
LANE_DESIGN := designs/encoder_lane.json
TOP_DESIGN := design.json
else
LANE_DESIGN := $(GRADE_DESIGN_DIR)/encoder_lane.json
TOP_DESIGN := $(GRADE_DESIGN_DIR)/design.json
$(GRADE_DESIGN_DIR)/encoder_lane.json: designs/encoder_lane.json scripts/grade_design.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ps $(GRADE_PERIOD) --out $@
$(GRADE_DESIGN_DIR)/design.json: design.json scripts/grade_design.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ps $(GRADE_PERIOD) --out $@
endif
.PHONY: designs
designs: $(LANE_DESIGN) $(TOP_DESIGN)

# synthesis
$(TOP_SYNTH_DIR)/sources.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(LANE_SYNTH_DIR)/sources.f: designs/encoder_lane.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

synth-lane: $(LANE_SYNTH)
synth-top: $(TOP_SYNTH)
synth: synth-lane synth-top

depth-trial: $(foreach depth,$(DEPTHS),build/synth/depth_$(GRADE)/$(depth)/cell_count.txt)
	@for depth in $(DEPTHS); do echo "depth $$depth: $$(grep '^cells' build/synth/depth_$(GRADE)/$$depth/cell_count.txt)"; done

# trial synthesis of both levels at the grade's period, with and without SLVT, and the worst setup
# slack of each unit at the slow corner without wires; the top reads the grade's lane view
TRIAL_NAMES := encoder_lane_lvt_rvt encoder_lane_lvt_rvt_slvt entropy_encoder_lvt_rvt entropy_encoder_lvt_rvt_slvt
.PHONY: trial-synthesis
trial-synthesis: $(foreach name,$(TRIAL_NAMES),$(TRIAL_DIR)/$(name)/synth.v) $(LANE_DIR)/encoder_lane_slow.lib
	@for name in $(TRIAL_NAMES); do \
		design=$${name%_lvt*}; \
		PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) DESIGN=$$design NETLIST=$(TRIAL_DIR)/$$name/synth.v \
			SDC=constraints/$$design.sdc OUT=$(TRIAL_DIR)/$$name/unit_slack.tsv \
			MACRO_LIBS="$(MEMORY_LIBS) $(LANE_DIR)/encoder_lane_slow.lib" $(CHECK_PNR) scripts/unit_slack.tcl \
			> $(TRIAL_DIR)/$$name/unit_slack.log 2>&1 || { tail -5 $(TRIAL_DIR)/$$name/unit_slack.log; exit 1; }; \
		echo "== $$name: $$(grep -h '^cells\|^worst slack' $(TRIAL_DIR)/$$name/results.txt | tr '\n' ' ')"; \
		cat $(TRIAL_DIR)/$$name/unit_slack.tsv; \
	done

# equivalence with the RTL
equivalence-lane: $(LANE_SYNTH)
	@mkdir -p $(EQUIVALENCE_DIR)
	$(call prove_equal,encoder_lane,$<,$(EQUIVALENCE_DIR)/encoder_lane,$(LANE_SYNTH_DIR))

equivalence-lane-placed: $(LANE_SYNTH)
	@mkdir -p $(EQUIVALENCE_DIR)
	@test -f $(LANE_PLACED_NETLIST) || { echo "no placed lane netlist $(LANE_PLACED_NETLIST)"; exit 1; }
	$(call prove_equal,encoder_lane,$(LANE_PLACED_NETLIST),$(EQUIVALENCE_DIR)/encoder_lane_placed,$(LANE_SYNTH_DIR))

# model and testbench
model-test:
	python3 -m pytest -q model/tests

# the bench at the RTL, at the grade's core period; the early runs go to folders of their own, since a
# whole run of the same configuration empties its folder
EARLY_OUT := build/signoff_early

bench-lane: $(LANE_DESIGN)
	signoff run signoff/$(LANE_NAME).toml --only lock,design,bench,coverage --out $(EARLY_OUT)/$(LANE_NAME)_bench

bench-top: $(TOP_DESIGN)
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench,coverage,mutants --out $(EARLY_OUT)/$(TOP_NAME)_bench

bench: bench-lane bench-top

mutants: $(TOP_DESIGN)
	signoff run signoff/$(TOP_NAME).toml --only lock,design,bench,mutants --out $(EARLY_OUT)/$(TOP_NAME)_mutants

# early sign-off: constraints on the placed lane and on the synthesized top
early-lane: $(LANE_SYNTH) $(LANE_DESIGN)
	if [ -f $(LANE_PLACED_DEF) ]; then \
		signoff run signoff/$(LANE_NAME).toml --early $(LANE_PLACED_DEF) --out $(EARLY_OUT)/$(LANE_NAME); \
	else \
		signoff run signoff/$(LANE_NAME).toml --early $(LANE_SYNTH) --out $(EARLY_OUT)/$(LANE_NAME); \
	fi

LANE_VIEWS_ALL = $(foreach corner,slow typical fast,$(LANE_DIR)/encoder_lane_$(corner).lib)

# without a view of the lane at every corner, the top's paths into the lanes are left unjudged
early-top: $(TOP_SYNTH) $(TOP_DESIGN)
	if ls $(LANE_VIEWS_ALL) > /dev/null 2>&1; then \
		signoff run signoff/$(TOP_NAME).toml --early $(TOP_SYNTH) --out $(EARLY_OUT)/$(TOP_NAME); \
	else \
		echo "early-top: the lane has no timing view at every corner, so the top is judged without them"; \
		signoff run signoff/$(TOP_NAME).toml --early $(TOP_SYNTH) -D lane_views=$(LANE_DIR)/missing \
			--out $(EARLY_OUT)/$(TOP_NAME); \
	fi

early: early-lane early-top

# layout stages, from the layout include
$(STAGES): %: lane-% top-%

# sign-off of every level of the grade, the lane first since the top reads its views and its report.
# Each run's prerequisites are the files that its configuration reads.
SIGNOFF_OPTIONS ?=
SIGNOFF_LANE_FILES = $(LANE_SYNTH) $(LANE_DESIGN) $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
SIGNOFF_TOP_FILES = $(TOP_SYNTH) $(TOP_DESIGN) $(TOP_DIR)/final.def $(TOP_DIR)/final.gds \
	$(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/final.gds $(LANE_VIEW_LIBS)

.PHONY: layouts signoff-inputs signoff-grade

signoff-lane: $(SIGNOFF_LANE_FILES)
	signoff run signoff/$(LANE_NAME).toml $(SIGNOFF_OPTIONS)

signoff-top: $(SIGNOFF_TOP_FILES)
	signoff run signoff/$(TOP_NAME).toml $(SIGNOFF_OPTIONS)

# everything that the grade's sign-off reads
signoff-inputs: $(SIGNOFF_LANE_FILES) $(SIGNOFF_TOP_FILES)

# Both grades' layouts side by side, ECO 2 on each top included, then each grade's sign-off runs and
# project checks, one grade after the other, since only one whole sign-off run fits the machine at a
# time: the lane, the 2.1 top, then the ECO top. The second grade runs even when the first fails.
# The ECO's patched copy is shared by both grades, so it is made before they start.
layouts: macros $(ECO2_TREE)/applied
	@failed=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory signoff-inputs GRADE=$$grade > build/layouts_$$grade.log 2>&1 & \
	done; \
	for grade in $(GRADES); do \
		wait -n || failed=1; \
	done; \
	for grade in $(GRADES); do echo "== layout of the $$grade grade"; tail -5 build/layouts_$$grade.log; done; \
	exit $$failed

signoff:
	@mkdir -p build
	@failed=0; \
	$(MAKE) --no-print-directory layouts || failed=1; \
	for grade in $(GRADES); do \
		echo "== sign-off of the $$grade grade"; \
		$(MAKE) --no-print-directory signoff-grade GRADE=$$grade || failed=1; \
		echo "== sign-off of ECO 2 in the $$grade grade"; \
		$(MAKE) --no-print-directory eco2-signoff-grade GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

# the test command: the model, then each grade's synthesis, lane to global placement, equivalence,
# early sign-off, floorplan and bound checks; the bench runs fully at 800 MHz and once at the 1 GHz
# period, without the mutants, which take five minutes and do not depend on the period. ECO 2's
# patched copy runs the bench at 800 MHz, and its lock and design at 1 GHz, where the RTL is the same.
CI_COMMON_STEPS := model-test macros
CI_800MHZ_STEPS := designs synth-lane synth-top bench-lane bench-top bench-xcheck bench-random lane-place check-macros \
	equivalence-lane equivalence-lane-placed early-lane early-top check-floorplan check-floorplan-fault \
	check-floorplan-eco-fault check-bounds eco2-bench eco2-bench-fault
CI_1GHZ_STEPS := designs synth-lane synth-top bench-lane lane-place equivalence-lane equivalence-lane-placed \
	early-lane early-top check-floorplan check-bounds check-bounds-fault eco2-lock
CI_STEPS := $(CI_COMMON_STEPS) $(addsuffix @800mhz,$(CI_800MHZ_STEPS)) $(addsuffix @1ghz,$(CI_1GHZ_STEPS))

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $${step%@*} $$(case $$step in *@*) echo GRADE=$${step#*@};; esac); then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/synth build/designs build/macros build/equivalence build/signoff build/signoff_early
