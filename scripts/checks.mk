include tools/checks.mk

SIGNOFF_OUT := build/signoff
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
# the kit's memory models, and the project's own for the 128x64, whose kit model is an empty module
BANK_MEMORY_MODEL = $(if $(filter fakeram7_128x64,$(BANK_MEMORY)),tb/models/$(BANK_MEMORY).v,$(MACRO_DIR)/verilog/$(BANK_MEMORY).v)
MEMORY_MODELS = $(BANK_MEMORY_MODEL) $(MACRO_DIR)/verilog/fakeram_256x128.v

# levels of the grade as sign-off wrote and extracted them once both have run, else the layout
# databases of CHECK_STAGE, with wires extracted once routed and estimated before
TOP_SIGNOFF_NAME ?= $(TOP_NAME)
ROUTED_LANE := $(SIGNOFF_OUT)/$(LANE_NAME)/layout/final.v
ROUTED_TOP := $(SIGNOFF_OUT)/$(TOP_SIGNOFF_NAME)/layout/final.v
CHECK_FROM ?= $(if $(and $(wildcard $(ROUTED_LANE)),$(wildcard $(ROUTED_TOP))),signoff,layout)
CHECK_STAGE ?= $(if $(and $(wildcard $(LANE_DIR)/final.odb),$(wildcard $(TOP_DIR)/final.odb)),final,6_place_detail)

FLAT_DIR := $(CHECK_DIR)/flat
FLAT_CORNERS := slow fast
ifeq ($(CHECK_FROM),signoff)
CHECK_LANE_NETLIST = $(ROUTED_LANE)
CHECK_TOP_NETLIST = $(ROUTED_TOP)
# sign-off names its extracted wires by corner: SS for the slow one, FF for the fast one
flat_spef = $(SIGNOFF_OUT)/$(if $(filter encoder_lane,$(1)),$(LANE_NAME),$(TOP_SIGNOFF_NAME))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
FLAT_CLOCKS = propagated
CHECK_INPUTS =
else
CHECK_LANE_NETLIST = $(FLAT_DIR)/$(CHECK_STAGE)/encoder_lane.v
CHECK_TOP_NETLIST = $(FLAT_DIR)/$(CHECK_STAGE)/entropy_encoder.v
flat_spef = $(FLAT_DIR)/$(CHECK_STAGE)/$(1).spef
FLAT_CLOCKS = $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(CHECK_STAGE)),ideal,propagated)
CHECK_INPUTS = check-netlists
endif

.PHONY: checks signoff-checks check-netlists flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS)) \
	scan-shift scan-shift-lane scan-shift-top check-targets check-bounds check-bounds-fault \
	check-floorplan-final

# every script, each run even when an earlier one fails
CHECK_STEPS := flat-timing scan-shift check-targets check-bounds check-floorplan-final check-bumps check-macros bench-xcheck \
	bench-random

checks:
	@passed=0; failed=0; missed=""; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "checks failed:$$missed"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# after sign-off of both levels of the grade, in a new make so that it finds their results
signoff-grade: signoff-checks
signoff-checks: signoff-lane signoff-top
	$(MAKE) --no-print-directory checks

# netlist and wires of each level from its database, redone only when the database is newer
check-netlists: $(LANE_DIR)/$(CHECK_STAGE).odb $(TOP_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(FLAT_DIR)/$(CHECK_STAGE)
	@if [ ! $(call flat_spef,encoder_lane) -nt $(LANE_DIR)/$(CHECK_STAGE).odb ]; then \
		$(LANE_ENV) DATABASE=$(LANE_DIR)/$(CHECK_STAGE).odb FLAT_SPEF=$(call flat_spef,encoder_lane) \
		FLAT_NETLIST=$(CHECK_LANE_NETLIST) $(CHECK_PNR) scripts/flat_parasitics.tcl \
		> $(FLAT_DIR)/$(CHECK_STAGE)/encoder_lane.log 2>&1 || { tail -20 $(FLAT_DIR)/$(CHECK_STAGE)/encoder_lane.log; exit 1; }; \
	fi
	@if [ ! $(call flat_spef,entropy_encoder) -nt $(TOP_DIR)/$(CHECK_STAGE).odb ]; then \
		$(TOP_ENV) DATABASE=$(TOP_DIR)/$(CHECK_STAGE).odb FLAT_SPEF=$(call flat_spef,entropy_encoder) \
		FLAT_NETLIST=$(CHECK_TOP_NETLIST) $(CHECK_PNR) scripts/flat_parasitics.tcl \
		> $(FLAT_DIR)/$(CHECK_STAGE)/entropy_encoder.log 2>&1 || { tail -20 $(FLAT_DIR)/$(CHECK_STAGE)/entropy_encoder.log; exit 1; }; \
	fi

# flat timing: both levels linked, one corner a session, every corner run even when one fails
flat-timing: $(CHECK_INPUTS)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
		$(MAKE) --no-print-directory flat-timing-$$corner CHECK_INPUTS= || failed=1; \
	done; \
	exit $$failed

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: $(CHECK_INPUTS)
	@for file in $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(call flat_spef,encoder_lane,$*) \
		$(call flat_spef,entropy_encoder,$*); do \
		test -f $$file || { echo "flat timing: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing at the $* corner from $(if $(filter signoff,$(CHECK_FROM)),sign-off's extraction,$(CHECK_STAGE)), clocks $(FLAT_CLOCKS)"
	@PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) CORNER=$* FLAT_OUT=$(FLAT_DIR)/$* \
		MACRO_LIBS="$(MEMORY_LIBS)" LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		LANE_SPEF=$(call flat_spef,encoder_lane,$*) TOP_SPEF=$(call flat_spef,entropy_encoder,$*) \
		TOP_SDC=$(TOP_SDC) CLOCKS=$(FLAT_CLOCKS) SPARE_PREFIX=$(SPARE_PREFIX) $(CHECK_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	status=$$?; tail -1 $(FLAT_DIR)/$*.log; exit $$status

# scan shift through every chain of each level, the top with its six lanes
SCAN_DIR := $(CHECK_DIR)/scan_shift

scan-shift:
	@failed=0; \
	for level in lane top; do \
		$(MAKE) --no-print-directory scan-shift-$$level || failed=1; \
	done; \
	exit $$failed

scan-shift-lane: $(CHECK_INPUTS)
	@python3 scripts/scan_shift/scan_shift.py prepare --top encoder_lane --netlist $(CHECK_LANE_NETLIST) \
		--memory-model $(MEMORY_MODELS) --harness scripts/scan_shift/scan_shift_lane.sv --kit $(KIT_MODELS) \
		--spare-prefix $(SPARE_PREFIX) --out $(SCAN_DIR)/lane
	@$(call scan_shift_sim,$(SCAN_DIR)/lane,scan_shift_lane)
	@python3 scripts/scan_shift/scan_shift.py judge --top encoder_lane --out $(SCAN_DIR)/lane --log $(SCAN_DIR)/lane/sim.log

scan-shift-top: $(CHECK_INPUTS)
	@python3 scripts/scan_shift/scan_shift.py prepare --top entropy_encoder \
		--netlist $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --memory-model $(MEMORY_MODELS) \
		--harness scripts/scan_shift/scan_shift_top.sv --kit $(KIT_MODELS) \
		--spare-prefix $(SPARE_PREFIX) --out $(SCAN_DIR)/top
	@$(call scan_shift_sim,$(SCAN_DIR)/top,scan_shift_top)
	@python3 scripts/scan_shift/scan_shift.py judge --top entropy_encoder --out $(SCAN_DIR)/top --log $(SCAN_DIR)/top/sim.log

# threshold share of each level and the top's clock skew, from the last flat timing at the slow corner,
# and the bounds of the grade's constraints
check-targets: $(CHECK_INPUTS)
	python3 scripts/check_targets.py --grade $(GRADE) --lane-netlist $(CHECK_LANE_NETLIST) \
		--top-netlist $(CHECK_TOP_NETLIST) --clock-report $(FLAT_DIR)/slow/clock_arrival.tsv --sdc $(TOP_SDC)

# the bounds alone, which need no layout: no bound between the clocks or from a reset pin to a
# register above the grade's core period
check-bounds:
	python3 scripts/check_targets.py --grade $(GRADE) --sdc $(TOP_SDC)

# the bound check seen to fail: a copy with the core to fabric bound at 1250 ps, in the 1 GHz grade.
# The copy sources constraints/grade.tcl by a relative path, so the check evaluates it from the
# project root.
BOUNDS_FAULT_DIR = $(CHECK_DIR)/bounds_fault
BOUNDS_FAULT_SDC = $(BOUNDS_FAULT_DIR)/$(notdir $(TOP_SDC))
CROSSING_BOUND = -from \[get_clocks core_clk\] -to \[get_clocks fabric_clk\]

check-bounds-fault:
	@mkdir -p $(BOUNDS_FAULT_DIR)
	@sed '/^set_max_delay .*$(CROSSING_BOUND)/s/^set_max_delay [^ ]*/set_max_delay 1250/' $(TOP_SDC) > $(BOUNDS_FAULT_SDC)
	@changed=$$(diff $(TOP_SDC) $(BOUNDS_FAULT_SDC) | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then \
		echo "check-bounds-fault: $$changed lines of the copy changed, not the one core to fabric bound"; exit 1; \
	fi
	@if python3 scripts/check_targets.py --grade 1ghz --sdc $(BOUNDS_FAULT_SDC) > $(BOUNDS_FAULT_DIR)/check.log 2>&1; then \
		cat $(BOUNDS_FAULT_DIR)/check.log; echo "check-bounds-fault: the check passed a crossing bound of 1250 ps"; exit 1; \
	fi
	@grep '^MISS' $(BOUNDS_FAULT_DIR)/check.log || cat $(BOUNDS_FAULT_DIR)/check.log
	@if grep -q '^MISS .* 1250 ps from clock core_clk to clock fabric_clk (crossing), over' $(BOUNDS_FAULT_DIR)/check.log; then \
		echo "check-bounds-fault: the check fails on the crossing bound of 1250 ps, as it must"; \
	else \
		echo "check-bounds-fault: the check failed without naming the core to fabric bound"; exit 1; \
	fi

# the chip's bumps over the product's die, as its top's sign-off feeds the supplies: the committed
# list equal to the one that the routed top's M9 straps give. The three products of release 3.0 share
# one die and one list; the compact product has its own.
TOP_BUMPS = signoff/entropy_encoder$(if $(filter compact,$(GRADE)),_compact).bumps.toml
.PHONY: check-bumps bump-grid
check-bumps: $(TOP_DIR)/final.def
	python3 scripts/bump_grid.py --def $(TOP_DIR)/final.def --check $(TOP_BUMPS)

# the list written again from the product's top floorplan, after its die or straps change
bump-grid: $(TOP_DIR)/1_floorplan.odb
	python3 scripts/bump_grid.py --def $(TOP_DIR)/1_floorplan.def --out $(TOP_BUMPS) \
		--source "the top floorplan of the $(GRADE) product ($(TOP_DIR)/1_floorplan.def)"

# the floorplan check again on the routed levels, which adds the routing layers; on an ECO's top,
# the options of the check's ECO mode
CHECK_TOP_DEF ?= $(TOP_DIR)/final.def
CHECK_FLOORPLAN_TOP ?=
check-floorplan-final: $(LANE_DIR)/1_floorplan.odb $(LANE_DIR)/final.def $(TOP_DIR)/1_floorplan.odb \
		$(CHECK_TOP_DEF) $(LANE_DIR)/encoder_lane.lef
	python3 scripts/check_floorplan.py --settings flow/encoder_lane.tcl --lef $(KIT_LEFS) $(MEMORY_LEFS) \
		--floorplan $(LANE_DIR)/1_floorplan.def --placed $(LANE_DIR)/final.def
	python3 scripts/check_floorplan.py --settings flow/entropy_encoder.tcl \
		--lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE_DIR)/encoder_lane.lef \
		--floorplan $(TOP_DIR)/1_floorplan.def --placed $(CHECK_TOP_DEF) $(CHECK_FLOORPLAN_TOP)
