# ECO 1, table state in every acknowledgement, on the routed top of release 1.1. The patches are
# applied to a copy of the sources, never to the tree, which keeps building release 1.1.
ECO1_DIR := build/eco1
ECO1_TREE := $(ECO1_DIR)/tree
ECO1_PATCHES := eco/ack_table_state/rtl.patch eco/ack_table_state/test.patch
ECO1_DESIGN := eco/ack_table_state/design.json
ECO1_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v model/*.py model/tests/*.py) tests/gen_cases.py
ECO1_SYNTH := $(ECO1_DIR)/synth/entropy_encoder/synth.v
ECO1_TOP := $(ECO1_DIR)/top
ECO1_CASES := $(ECO1_TREE)/tests/cases/

.PHONY: eco1-tree eco1-synth eco1-patch eco1-layout eco1-model-test bench-eco1 early-eco1 signoff-eco1 checks-eco1

eco1-tree: $(ECO1_TREE)/applied
eco1-synth: $(ECO1_SYNTH)
eco1-patch: $(ECO1_DIR)/patch.tcl
eco1-layout: $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds

# the copy with both patches, and every case written again by the patched model
$(ECO1_TREE)/applied: $(ECO1_PATCHES) $(ECO1_SOURCES)
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r rtl tb model tests $(ECO1_TREE)/
	rm -rf $(ECO1_TREE)/model/__pycache__ $(ECO1_TREE)/model/tests/__pycache__
	for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -d $(ECO1_TREE) < $$patch || exit 1; \
	done
	cd $(ECO1_TREE) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	touch $@

eco1-model-test: $(ECO1_TREE)/applied
	cd $(ECO1_TREE) && python3 -m pytest -q model/tests

# synthesis of the patched top with the frozen script, the reference for equivalence
$(ECO1_DIR)/synth/entropy_encoder/sources.f: $(ECO1_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(ECO1_SYNTH): $(ECO1_DIR)/synth/entropy_encoder/sources.f $(ECO1_TREE)/applied $(SYNTHESIS_SCRIPT) \
		constraints/entropy_encoder.sdc build/macros/macros.json
	$(call synthesize,entropy_encoder,$(@D),$<)

# the logic that the patched netlist adds or changes, against the netlist of the routed top of 1.1,
# with the functions of the kit's combinational cells
ECO1_LIBERTY = $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,RVT LVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))

$(ECO1_DIR)/patch.tcl: $(ECO1_SYNTH) $(TOP_DIR)/final.v scripts/eco_derive.py $(TOP_LANE_LEF)
	python3 scripts/eco_derive.py --start $(TOP_DIR)/final.v --patched $(ECO1_SYNTH) \
		--lef $(TOP_LANE_LEF) --liberty $(ECO1_LIBERTY) --prefix eco1 --out $@ --report $(ECO1_DIR)/patch.txt

# the ECO stage on the routed top of release 1.1
$(ECO1_TOP)/final.odb $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef &: \
		$(TOP_DIR)/final.odb $(ECO1_DIR)/patch.tcl flow/eco_ack_table_state.tcl $(TOP_LAYOUT_COMMON)
	$(call stage,$(TOP_LAYOUT_ENV) OUT=$(ECO1_TOP) START=$(TOP_DIR)/final.odb ECO_PATCH=$(ECO1_DIR)/patch.tcl \
		THREADS=$(TOP_ROUTE_THREADS),eco_ack_table_state,$(PNR_TOP_LAYOUT))

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(TOP_LANE_LEF) $(LANE_DIR)/final.gds scripts/gds_merge.py scripts/gds_blocks.py
	python3 scripts/gds_merge.py --def $(ECO1_TOP)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(TOP_LANE_LEF) --gds $(TOP_KIT_GDS) \
		--allow-empty 'fakeram.*|encoder_lane' --out $(ECO1_TOP)/final_stream.gds > $(ECO1_TOP)/final_gds.log 2>&1 \
		|| { tail -20 $(ECO1_TOP)/final_gds.log; exit 1; }
	python3 scripts/gds_blocks.py --gds $(ECO1_TOP)/final_stream.gds --block encoder_lane=$(LANE_DIR)/final.gds \
		--out $@ >> $(ECO1_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/final_gds.log; exit 1; }

# sign-off of the ECO, and the project's checks on its top
SIGNOFF_ECO1_FILES = $(ECO1_SYNTH) $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds $(TOP_DIR)/final.def \
	$(LANE_DIR)/encoder_lane.lef $(LANE_DIR)/final.gds $(LANE_VIEW_LIBS)

signoff-eco1: $(SIGNOFF_ECO1_FILES)
	signoff run signoff/entropy_encoder_eco1.toml $(SIGNOFF_OPTIONS)

bench-eco1: $(ECO1_TREE)/applied
	signoff run signoff/entropy_encoder_eco1.toml --only lock,design,bench --out build/signoff_early/eco1_bench

early-eco1: $(ECO1_SYNTH)
	if ls $(LANE_VIEWS_ALL) > /dev/null 2>&1; then \
		signoff run signoff/entropy_encoder_eco1.toml --early $(ECO1_SYNTH) --out build/signoff_early/eco1; \
	else \
		echo "early-eco1: the lane has no timing view at every corner, so the top is judged without them"; \
		signoff run signoff/entropy_encoder_eco1.toml --early $(ECO1_SYNTH) -D lane_views=build/lane/missing \
			--out build/signoff_early/eco1; \
	fi

ECO1_CHECKS = TOP_SIGNOFF_NAME=entropy_encoder_eco1 CHECK_DIR=build/checks_eco1 CHECK_TOP_DEF=$(ECO1_TOP)/final.def \
	BENCH_DESIGN=$(ECO1_DESIGN) BENCH_DIR=$(ECO1_DIR)/bench BENCH_PLUSARGS=+cases=$(ECO1_CASES)

checks-eco1: $(ECO1_TREE)/applied
	$(MAKE) --no-print-directory checks CHECK_FROM=signoff $(ECO1_CHECKS)
