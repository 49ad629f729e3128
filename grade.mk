# The product of this make run: the speed grades 800mhz (the default) and 1ghz, the 128x64
# derivative at 800 MHz on reorder banks split by depth, and the 800 MHz block on a compact outline,
# as GRADE=1ghz, GRADE=128x64 or GRADE=compact on the command line. It is exported, so that every script and constraint file that the run starts reads it through
# constraints/grade.tcl, which holds each product's core period and reorder bank organisation.
# Targets that cover every product, such as make signoff, run make once for each.
GRADES := 800mhz 1ghz 128x64 compact
GRADE ?= 800mhz
export GRADE
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not $(GRADE))
endif

# the core period of the grade in ps, from the constraints' own table
GRADE_PERIOD := $(shell echo 'source constraints/grade.tcl; puts $$grade_core_period' | GRADE=$(GRADE) tclsh)
ifeq ($(GRADE_PERIOD),)
$(error constraints/grade.tcl gives no core period for $(GRADE))
endif

# the reorder bank organisation of the product: the RTL's define and the bank memory
GRADE_BANK_BY_DEPTH := $(shell echo 'source constraints/grade.tcl; puts $$grade_bank_by_depth' | GRADE=$(GRADE) tclsh)
BANK_MEMORY := $(shell echo 'source constraints/grade.tcl; puts $$grade_bank_memory' | GRADE=$(GRADE) tclsh)
RTL_DEFINES := REORDER_BANK_BY_DEPTH=$(GRADE_BANK_BY_DEPTH)
export RTL_DEFINES

# Every built file of a product lies under a path named after its sign-off configuration: the plain
# level names for the 800 MHz grade, as release 1.1 had them, and the level names with _1ghz,
# _128x64 or _compact for the others.
GRADE_SUFFIX := $(if $(filter 800mhz,$(GRADE)),,_$(GRADE))
LANE_NAME := encoder_lane$(GRADE_SUFFIX)
TOP_NAME := entropy_encoder$(GRADE_SUFFIX)
LANE_SYNTH_DIR := build/synth/$(LANE_NAME)
TOP_SYNTH_DIR := build/synth/$(TOP_NAME)
LANE_SYNTH := $(LANE_SYNTH_DIR)/synth.v
TOP_SYNTH := $(TOP_SYNTH_DIR)/synth.v
GRADE_DESIGN_DIR := build/designs/$(GRADE)
LANE_DIR = build/lane$(GRADE_SUFFIX)
TOP_DIR = build/top$(GRADE_SUFFIX)
EQUIVALENCE_DIR := build/equivalence/$(GRADE)
CHECK_DIR ?= build/checks$(GRADE_SUFFIX)
CENSUS_DIR := build/census$(GRADE_SUFFIX)
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
BENCH_DIR ?= build/bench/$(GRADE)

# A stamp that holds the grade, its period and its RTL defines, written again only when that changes, so that no
# synthesis of one grade can stand for the other's.
.PHONY: grade-stamps
grade-stamps: $(LANE_SYNTH_DIR)/grade.stamp $(TOP_SYNTH_DIR)/grade.stamp

$(LANE_SYNTH_DIR)/grade.stamp $(TOP_SYNTH_DIR)/grade.stamp: FORCE
	@mkdir -p $(@D)
	@echo "grade $(GRADE) core_clk $(GRADE_PERIOD) ps $(RTL_DEFINES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: grade $(GRADE), $(GRADE_PERIOD) ps"; fi

.PHONY: FORCE
FORCE:
