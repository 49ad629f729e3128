SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := encoder_lane entropy_encoder
DEPTHS := 8 12 16 20 24
RTL_FILES := $(wildcard rtl/*/*.sv)

STAGES := floorplan place cts route final views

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
include eco/ack_table_state/eco.mk

# netlists and layouts that later steps read; the layout include may name its own
LANE_PLACED_NETLIST ?= build/lane/3_place.v
LANE_PLACED_DEF ?= build/lane/3_place.def

.PHONY: $(STAGES) help macros check-macros synth synth-lane synth-top depth-trial equivalence-lane equivalence-lane-placed \
	model-test bench bench-lane bench-top mutants early early-lane early-top signoff signoff-lane signoff-top \
	ci clean

help:
	@echo "make ci              model tests, bench, lane to global placement, equivalence, early sign-off"
	@echo "make signoff         every level to GDS and ECO 1 on the top, then sign-off of each and the project's checks"
	@echo "make eco1-layout     ECO 1 on the routed top of release 1.1, into build/eco1/top"
	@echo "make handoff         hand-off views of the signed lane and ECO 1's top into build/handoff, with a manifest"
	@echo "make handoff-check   each hand-off abstract and Liberty view read once by the layout tool and the timer"
	@echo "make synth           synthesis of both levels into build/synth"
	@echo "make depth-trial     lane synthesis at each substream FIFO depth"

# macro set
macros: build/macros/macros.json

build/macros/macros.json: scripts/macro_set.py
	python3 scripts/macro_set.py --out build/macros

check-macros: macros
	python3 scripts/check_macros.py build/macros/lef build/macros/lib build/macros/verilog \
		$(wildcard build/synth/*/synth.v) $(wildcard build/lane/*.def build/top/*.def)

# synthesis
build/synth/entropy_encoder/sources.f: design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

build/synth/encoder_lane/sources.f: designs/encoder_lane.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

synth-lane: build/synth/encoder_lane/synth.v
synth-top: build/synth/entropy_encoder/synth.v
synth: synth-lane synth-top

depth-trial: $(foreach depth,$(DEPTHS),build/synth/depth/$(depth)/cell_count.txt)
	@for depth in $(DEPTHS); do echo "depth $$depth: $$(grep '^cells' build/synth/depth/$$depth/cell_count.txt)"; done

# equivalence with the RTL
equivalence-lane: build/synth/encoder_lane/synth.v
	@mkdir -p build/equivalence
	$(call prove_equal,encoder_lane,$<,build/equivalence/encoder_lane)

equivalence-lane-placed: build/synth/encoder_lane/synth.v
	@mkdir -p build/equivalence
	@test -f $(LANE_PLACED_NETLIST) || { echo "no placed lane netlist $(LANE_PLACED_NETLIST)"; exit 1; }
	$(call prove_equal,encoder_lane,$(LANE_PLACED_NETLIST),build/equivalence/encoder_lane_placed)

# model and testbench
model-test:
	python3 -m pytest -q model/tests

bench-lane:
	signoff run signoff/encoder_lane.toml --only lock,design,bench,coverage

bench-top:
	signoff run signoff/entropy_encoder.toml --only lock,design,bench,coverage,mutants

bench: bench-lane bench-top

mutants:
	signoff run signoff/entropy_encoder.toml --only lock,design,bench,mutants

# early sign-off: constraints on the placed lane and on the synthesized top
early-lane: build/synth/encoder_lane/synth.v
	if [ -f $(LANE_PLACED_DEF) ]; then \
		signoff run signoff/encoder_lane.toml --early $(LANE_PLACED_DEF); \
	else \
		signoff run signoff/encoder_lane.toml --early build/synth/encoder_lane/synth.v; \
	fi

LANE_VIEWS_ALL := $(foreach corner,slow typical fast,build/lane/encoder_lane_$(corner).lib)

# without a view of the lane at every corner, the top's paths into the lanes are left unjudged
early-top: build/synth/entropy_encoder/synth.v
	if ls $(LANE_VIEWS_ALL) > /dev/null 2>&1; then \
		signoff run signoff/entropy_encoder.toml --early build/synth/entropy_encoder/synth.v; \
	else \
		echo "early-top: the lane has no timing view at every corner, so the top is judged without them"; \
		signoff run signoff/entropy_encoder.toml --early build/synth/entropy_encoder/synth.v -D lane_views=build/lane/missing; \
	fi

early: early-lane early-top

# layout stages, from the layout include
$(STAGES): %: lane-% top-%

# sign-off of every level, the lane first since the top reads its views. Each run's prerequisites
# are the files that its configuration reads.
SIGNOFF_OPTIONS ?=
SIGNOFF_LANE_FILES = build/synth/encoder_lane/synth.v $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
SIGNOFF_TOP_FILES = build/synth/entropy_encoder/synth.v $(TOP_DIR)/final.def $(TOP_DIR)/final.gds \
	$(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/final.gds $(LANE_VIEW_LIBS)

signoff-lane: $(SIGNOFF_LANE_FILES)
	signoff run signoff/encoder_lane.toml $(SIGNOFF_OPTIONS)

signoff-top: $(SIGNOFF_TOP_FILES)
	signoff run signoff/entropy_encoder.toml $(SIGNOFF_OPTIONS)

signoff: signoff-lane signoff-top signoff-eco1

# the test command
CI_STEPS := model-test macros synth-lane synth-top bench-lane bench-top bench-xcheck bench-random \
	lane-place check-macros equivalence-lane equivalence-lane-placed early-lane early-top check-floorplan \
	eco1-model-test bench-eco1 early-eco1

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/synth build/macros build/equivalence build/signoff
