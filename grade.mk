# The speed grade of this make run, 800mhz (the default) or 1ghz, as GRADE=1ghz on the command line.
# It is exported, so that every script and constraint file that the run starts reads it through
# constraints/grade.tcl, which holds each grade's core period. Targets that cover both grades, such
# as make signoff, run make once for each.
GRADES := 800mhz 1ghz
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

# Every built file of a grade lies under a path named after its sign-off configuration: the plain
# level names for the 800 MHz grade, as release 1.1 had them, and the level names with _1ghz for the
# 1 GHz grade.
GRADE_SUFFIX := $(if $(filter 1ghz,$(GRADE)),_1ghz,)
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

# A stamp that holds the grade and its period, written again only when that changes, so that no
# synthesis of one grade can stand for the other's.
.PHONY: grade-stamps
grade-stamps: $(LANE_SYNTH_DIR)/grade.stamp $(TOP_SYNTH_DIR)/grade.stamp

$(LANE_SYNTH_DIR)/grade.stamp $(TOP_SYNTH_DIR)/grade.stamp: FORCE
	@mkdir -p $(@D)
	@echo "grade $(GRADE) core_clk $(GRADE_PERIOD) ps" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: grade $(GRADE), $(GRADE_PERIOD) ps"; fi

.PHONY: FORCE
FORCE:
