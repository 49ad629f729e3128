SHELL := /bin/bash
.DEFAULT_GOAL := help

# a target that a failing recipe has written is removed, so that the next run repeats its checks
.DELETE_ON_ERROR:

LEVELS := encoder_lane entropy_encoder
DEPTHS := 8 12 16 20 24
RTL_FILES := $(wildcard rtl/*/*.sv)

# each level's own sources, so that a change to one level's RTL leaves the other's netlist alone
level_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL_FILES := $(call level_sources,designs/encoder_lane.json)
TOP_RTL_FILES := $(call level_sources,design.json)
ifeq ($(and $(LANE_RTL_FILES),$(TOP_RTL_FILES)),)
$(error the design files list no sources)
endif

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


.PHONY: $(STAGES) help macros check-macros synth synth-lane synth-top depth-trial equivalence-lane equivalence-lane-placed \
	model-test bench bench-lane bench-top mutants early early-lane early-top signoff signoff-lane signoff-top \
	ci clean

help:
	@echo "make ci              model tests, bench, each grade's lane to global placement, equivalence, early sign-off"
	@echo "make signoff         every product, each level to GDS, sign-off of each and the project's checks"
	@echo "make handoff         hand-off views of every product's signed levels, with a manifest"
	@echo "make handoff-check   each product's hand-off abstracts and Liberty views read by the layout tool and the timer"
	@echo "make cell-counts     every cell of every product's levels counted by stage, class and threshold"
	@echo "make synth           synthesis of both levels of the product into build/synth/LEVEL[_1ghz|_128x64|_compact]"
	@echo "make trial-synthesis both levels of the grade with and without SLVT, and the worst slack by unit"
	@echo "make lane-cdf-report the CDF memory's address paths of the grade's routed lane and their hold cells"
	@echo "make depth-trial     lane synthesis at each substream FIFO depth"
	@echo "GRADE=1ghz           the 1 GHz grade for any target of one product (default 800mhz)"
	@echo "GRADE=128x64         the 128x64 derivative for any target of one product"
	@echo "GRADE=compact        the 800 MHz block on the compact outline, for any target of one product"

# macro set
macros: build/macros/macros.json

build/macros/macros.json: scripts/macro_set.py
	python3 scripts/macro_set.py --out build/macros

# no withdrawn memory anywhere, and the product's block, from its furthest-built lane and top, holds
# exactly its memory set
MACRO_LANE_VIEW = $(firstword $(wildcard $(LANE_DIR)/final.def $(LANE_DIR)/6_place_detail.def) $(LANE_SYNTH))
MACRO_TOP_VIEW = $(firstword $(wildcard $(TOP_DIR)/final.def) $(TOP_SYNTH))
check-macros: macros
	python3 scripts/check_macros.py build/macros/lef build/macros/lib build/macros/verilog \
		$(wildcard build/synth/*/synth.v) $(wildcard build/lane*/*.def build/top*/*.def)
	python3 scripts/check_macros.py --product $(GRADE) --lane $(MACRO_LANE_VIEW) --top $(MACRO_TOP_VIEW)

# the product check seen to fail on a lane with one bank memory of the other organisation
MACRO_FAULT_DIR = $(CHECK_DIR)/macro_fault
.PHONY: check-macros-fault
check-macros-fault:
	@mkdir -p $(MACRO_FAULT_DIR)
	@sed '0,/^ *fakeram7_256x32 /s//  fakeram7_128x64 /' $(LANE_SYNTH) > $(MACRO_FAULT_DIR)/lane.v
	@if python3 scripts/check_macros.py --product $(GRADE) --lane $(MACRO_FAULT_DIR)/lane.v --top $(TOP_SYNTH) \
		> $(MACRO_FAULT_DIR)/check.log 2>&1; then \
		cat $(MACRO_FAULT_DIR)/check.log; echo "check-macros-fault: the check passed a lane with a 128x64 bank memory"; exit 1; \
	fi
	@grep '^MISS' $(MACRO_FAULT_DIR)/check.log
	@grep -q '^MISS fakeram7_128x64: 6 in the block, where the $(GRADE) product holds exactly 0' $(MACRO_FAULT_DIR)/check.log || \
		{ echo "check-macros-fault: the check failed without naming the 128x64 memories"; exit 1; }
	@echo "check-macros-fault: the check fails on a lane with one memory of the other organisation, as it must"

# design files of the product: the committed ones in the 800 MHz grade, otherwise with the core
# period, the RTL defines and the reorder bank memory of the product
ifeq ($(GRADE),800mhz)
LANE_DESIGN := designs/encoder_lane.json
TOP_DESIGN := design.json
else
LANE_DESIGN := $(GRADE_DESIGN_DIR)/encoder_lane.json
TOP_DESIGN := $(GRADE_DESIGN_DIR)/design.json
$(GRADE_DESIGN_DIR)/encoder_lane.json: designs/encoder_lane.json scripts/grade_design.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ps $(GRADE_PERIOD) --define $(RTL_DEFINES) \
		--bank-memory $(BANK_MEMORY) --out $@
$(GRADE_DESIGN_DIR)/design.json: design.json scripts/grade_design.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ps $(GRADE_PERIOD) --define $(RTL_DEFINES) \
		--bank-memory $(BANK_MEMORY) --out $@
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

# Every product's layouts side by side, then each product's sign-off runs and project checks, one
# product after the other, since only one whole sign-off run fits the machine at a time: the lane,
# then the top. Each product runs even when one before it fails.
layouts: macros
	@failed=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory signoff-inputs GRADE=$$grade > build/layouts_$$grade.log 2>&1 & \
	done; \
	for grade in $(GRADES); do \
		wait -n || failed=1; \
	done; \
	for grade in $(GRADES); do echo "== layout of the $$grade product"; tail -5 build/layouts_$$grade.log; done; \
	exit $$failed

signoff:
	@mkdir -p build
	@failed=0; \
	$(MAKE) --no-print-directory layouts || failed=1; \
	for grade in $(GRADES); do \
		echo "== sign-off of the $$grade product"; \
		$(MAKE) --no-print-directory signoff-grade GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

# the test command: the model, then each product's synthesis, equivalence and early sign-off of the
# lane, and the floorplan and bound checks. The bench runs fully at 800 MHz (the mutants with it),
# once at the 1 GHz period, and once on the 128x64 derivative with its define and memory model. The
# 800 MHz, derivative and compact lanes go through global placement, and the tops of both grades are
# synthesized and signed off early as before; the compact lane, whose netlist is the 800 MHz one's,
# is checked against its own outline and utilization by the floorplan check and early sign-off. The
# derivative's and the compact product's tops are left to make signoff.
CI_COMMON_STEPS := model-test macros
CI_800MHZ_STEPS := designs synth-lane synth-top bench-lane bench-top bench-xcheck bench-random lane-place check-macros \
	check-macros-fault equivalence-lane equivalence-lane-placed early-lane early-top check-floorplan \
	check-floorplan-fault check-floorplan-eco-fault check-bounds
CI_1GHZ_STEPS := designs synth-lane synth-top bench-lane lane-place equivalence-lane equivalence-lane-placed \
	early-lane early-top check-floorplan check-bounds check-bounds-fault
CI_128X64_STEPS := designs synth-lane synth-top bench-lane bench-xcheck lane-place check-macros equivalence-lane \
	equivalence-lane-placed early-lane
CI_COMPACT_STEPS := designs synth-lane lane-place check-floorplan-lane check-regions-fault equivalence-lane-placed \
	early-lane
CI_STEPS := $(CI_COMMON_STEPS) $(addsuffix @800mhz,$(CI_800MHZ_STEPS)) $(addsuffix @1ghz,$(CI_1GHZ_STEPS)) \
	$(addsuffix @128x64,$(CI_128X64_STEPS)) $(addsuffix @compact,$(CI_COMPACT_STEPS))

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
