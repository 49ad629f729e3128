include tools/handoff.mk

# Hand-off views of both levels of a grade, written afresh from the databases that each level's
# passing sign-off judged and from committed files. The layouts and sign-off runs are read and never
# rebuilt from here, so none of them is a prerequisite. make handoff and make handoff-check run each
# product in a make of its own, into build/handoff, build/handoff_1ghz, build/handoff_128x64 and
# build/handoff_compact; the views keep the design's names.
HANDOFF_LANE ?= $(LANE_DIR)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP ?= $(TOP_DIR)
HANDOFF_LANE_CONFIG ?= signoff/$(LANE_NAME).toml
HANDOFF_TOP_CONFIG ?= signoff/$(TOP_NAME).toml
HANDOFF_LANE_SIGNOFF ?= $(LANE_NAME)
HANDOFF_TOP_SIGNOFF ?= $(TOP_NAME)

HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS = encoder_lane entropy_encoder
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
process_of = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# memories from the hand-off's own macro set, the same files as the layouts read
HANDOFF_BUILD_MACROS := $(MACRO_DIR)
HANDOFF_MACROS = $(HANDOFF_DIR)/macros
HANDOFF_MEMORY_LEFS = $(patsubst $(MACRO_DIR)/%,$(HANDOFF_MACROS)/%,$(MEMORY_LEFS))
HANDOFF_MEMORY_LIBS = $(patsubst $(MACRO_DIR)/%,$(HANDOFF_MACROS)/%,$(MEMORY_LIBS))

LANE_HANDOFF = $(HANDOFF_DIR)/encoder_lane
TOP_HANDOFF = $(HANDOFF_DIR)/entropy_encoder
LANE_COPY = $(HANDOFF_WORK)/encoder_lane
TOP_COPY = $(HANDOFF_WORK)/entropy_encoder

HANDOFF_LANE_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) DESIGN=encoder_lane \
	SDC=$(LANE_SDC) MACRO_LEFS="$(HANDOFF_MEMORY_LEFS)" MACRO_LIBS="$(HANDOFF_MEMORY_LIBS)" \
	OUT=$(LANE_COPY) DATABASE=$(LANE_COPY)/final.odb
HANDOFF_TOP_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) DESIGN=entropy_encoder \
	SDC=$(TOP_SDC) MACRO_LEFS="$(HANDOFF_MEMORY_LEFS) $(LANE_HANDOFF)/encoder_lane.lef" \
	MACRO_LIBS="$(HANDOFF_MEMORY_LIBS)" LANE_VIEW=$(LANE_HANDOFF)/encoder_lane_CORNER.lib \
	DATABASE=$(TOP_COPY)/final.odb

# committed files that the hand-off reads, which must match the last commit
HANDOFF_SOURCES = flow/handoff.mk tools/handoff.mk tools/pnr.mk tools/pnr_options.tcl flow/load_corners.tcl \
	flow/load_top.tcl flow/encoder_lane.tcl flow/entropy_encoder.tcl flow/views.tcl flow/views_top.tcl \
	flow/handoff_layout.tcl flow/handoff_sdc.tcl grade.mk constraints/grade.tcl $(LANE_SDC) $(TOP_SDC) \
	$(HANDOFF_LANE_CONFIG) signoff/$(LANE_NAME).limits.toml $(HANDOFF_TOP_CONFIG) signoff/$(TOP_NAME).limits.toml \
	signoff/entropy_encoder.common.toml scripts/macro_set.py scripts/check_macros.py scripts/handoff_manifest.py \
	$(HANDOFF_MORE_SOURCES)

# one session: its log in the work folder, and the log's tail on failure
define handoff_session
	@echo "$(3) -> $(4)"
	@$(1) $(2) $(3) > $(HANDOFF_WORK)/$(4).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(4).log; exit 1; }
endef

HANDOFF_LANE_VIEWS = $(addprefix handoff-lane-view-,$(HANDOFF_CORNERS))
HANDOFF_TOP_VIEWS = $(addprefix handoff-top-view-,$(HANDOFF_CORNERS))
HANDOFF_LANE_SDC = $(addprefix handoff-lane-sdc-,$(HANDOFF_MODES))
HANDOFF_TOP_SDC = $(addprefix handoff-top-sdc-,$(HANDOFF_MODES))

.PHONY: handoff handoff-check handoff-grade handoff-check-grade handoff-prepare handoff-lane-layout \
	handoff-top-layout $(HANDOFF_LANE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_LANE_SDC) $(HANDOFF_TOP_SDC)

# every product, one after the other, each even when one before it fails
handoff handoff-check:
	@failed=0; \
	for grade in $(GRADES); do \
		echo "== $@ of the $$grade product"; \
		$(MAKE) --no-print-directory $@-grade GRADE=$$grade || failed=1; \
	done; \
	exit $$failed

handoff-grade: $(HANDOFF_LANE_VIEWS) handoff-lane-layout $(HANDOFF_LANE_SDC) $(HANDOFF_TOP_VIEWS) \
		handoff-top-layout $(HANDOFF_TOP_SDC)
	python3 scripts/check_macros.py $(HANDOFF_MACROS)/lef $(HANDOFF_MACROS)/lib $(HANDOFF_MACROS)/verilog \
		$(LANE_HANDOFF)/encoder_lane.v $(LANE_HANDOFF)/encoder_lane_supply.v $(HANDOFF_LANE)/final.def \
		$(TOP_HANDOFF)/entropy_encoder.v $(TOP_HANDOFF)/entropy_encoder_supply.v $(HANDOFF_TOP)/final.def
	python3 scripts/handoff_manifest.py check --out $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
		--level encoder_lane=$(HANDOFF_LANE_CONFIG),$(HANDOFF_LANE),$(HANDOFF_LANE_SIGNOFF) \
		--level entropy_encoder=$(HANDOFF_TOP_CONFIG),$(HANDOFF_TOP),$(HANDOFF_TOP_SIGNOFF) \
		--build-macros $(HANDOFF_BUILD_MACROS) --sources $(HANDOFF_SOURCES)
	rm -f $(LANE_COPY)/final.odb $(LANE_COPY)/final.spef $(LANE_COPY)/database.def \
		$(TOP_COPY)/final.odb $(TOP_COPY)/database.def

# netlist and extraction of a level from its own sign-off folder
define handoff_signed_copy
	cp $(HANDOFF_SIGNOFF)/$(2)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for spef in $(HANDOFF_SIGNOFF)/$(2)/parasitics/*.spef; do \
		cp $$spef $(HANDOFF_DIR)/$(1)/$(1)_$$(basename $$spef) || exit 1; \
	done
endef

# Every session reads its own copy of the databases, taken once, so that no view can come from a
# database that changed during the run.
handoff-prepare:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(LANE_COPY) $(TOP_COPY) $(LANE_HANDOFF) $(TOP_HANDOFF)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/macro_set.py --out $(HANDOFF_MACROS)
	cp $(HANDOFF_LANE)/final.odb $(HANDOFF_LANE)/final.spef $(LANE_COPY)/
	cp $(HANDOFF_TOP)/final.odb $(TOP_COPY)/
	cp $(HANDOFF_LANE)/final.gds $(LANE_HANDOFF)/encoder_lane.gds
	cp $(HANDOFF_TOP)/final.gds $(TOP_HANDOFF)/entropy_encoder.gds
	$(call handoff_signed_copy,encoder_lane,$(HANDOFF_LANE_SIGNOFF))
	$(call handoff_signed_copy,entropy_encoder,$(HANDOFF_TOP_SIGNOFF))

# lane: the timing views and the abstract as the layout writes them, each corner in a session of its
# own on the flow's extraction; the slow session also writes the abstract
$(HANDOFF_LANE_VIEWS): handoff-lane-view-%: handoff-prepare
	$(call handoff_session,$(HANDOFF_LANE_ENV) TIMING_MODES=func CORNERS=$* TIMING_VIEWS=1,$(PNR_HANDOFF_LANE),flow/views.tcl,encoder_lane_$*)
	cp $(LANE_COPY)/encoder_lane_$*.lib $(LANE_HANDOFF)/
	$(if $(filter slow,$*),cp $(LANE_COPY)/encoder_lane.lef $(LANE_HANDOFF)/)

handoff-lane-layout: handoff-prepare
	$(call handoff_session,$(HANDOFF_LANE_ENV) DATABASE_DEF=$(LANE_COPY)/database.def \
		SUPPLY_NETLIST=$(LANE_HANDOFF)/encoder_lane_supply.v,$(PNR_HANDOFF_LANE),flow/handoff_layout.tcl,encoder_lane_layout)

# constraints of each mode on sign-off's extraction at the slow corner
$(HANDOFF_LANE_SDC): handoff-lane-sdc-%: handoff-prepare
	$(call handoff_session,$(HANDOFF_LANE_ENV) LOADER=load_corners CORNERS=slow TIMING_MODES=$* \
		SPEF=$(LANE_HANDOFF)/encoder_lane_SS.spef SDC_OUT=$(LANE_HANDOFF)/encoder_lane_$*.sdc,$(PNR_HANDOFF_LANE),flow/handoff_sdc.tcl,encoder_lane_$*)

# top: each corner's model with the lanes' view of that corner, on sign-off's extraction of it
$(HANDOFF_TOP_VIEWS): handoff-top-view-%: $(HANDOFF_LANE_VIEWS)
	$(call handoff_session,$(HANDOFF_TOP_ENV) TIMING_MODES=func CORNERS=$* TIMING_VIEWS=1 \
		SPEF=$(TOP_HANDOFF)/entropy_encoder_$(call process_of,$*).spef \
		VIEW=$(TOP_HANDOFF)/entropy_encoder_$*.lib,$(PNR_HANDOFF_TOP),flow/views_top.tcl,entropy_encoder_$*)

handoff-top-layout: handoff-prepare
	$(call handoff_session,$(HANDOFF_TOP_ENV) DATABASE_DEF=$(TOP_COPY)/database.def \
		SUPPLY_NETLIST=$(TOP_HANDOFF)/entropy_encoder_supply.v ABSTRACT=$(TOP_HANDOFF)/entropy_encoder.lef,$(PNR_HANDOFF_TOP),flow/handoff_layout.tcl,entropy_encoder_layout)

$(HANDOFF_TOP_SDC): handoff-top-sdc-%: $(HANDOFF_LANE_VIEWS)
	$(call handoff_session,$(HANDOFF_TOP_ENV) LOADER=load_top CORNERS=slow TIMING_MODES=$* \
		SPEF=$(TOP_HANDOFF)/entropy_encoder_SS.spef SDC_OUT=$(TOP_HANDOFF)/entropy_encoder_$*.sdc,$(PNR_HANDOFF_TOP),flow/handoff_sdc.tcl,entropy_encoder_$*)

# the abstracts and views read as chip integration would, in the layout tool and in the timer, with
# a test netlist that holds each block once
HANDOFF_TEST = $(HANDOFF_WORK)/handoff_test.v
HANDOFF_LOAD_ENV = HANDOFF_DIR=$(HANDOFF_DIR) LEVELS="$(HANDOFF_LEVELS)" CORNERS="$(HANDOFF_CORNERS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) TEST_NETLIST=$(HANDOFF_TEST)

handoff-check-grade:
	python3 scripts/handoff_manifest.py verify --out $(HANDOFF_DIR)
	python3 scripts/handoff_manifest.py test-netlist --lef $(TOP_HANDOFF)/entropy_encoder.lef \
		$(LANE_HANDOFF)/encoder_lane.lef --out $(HANDOFF_TEST)
	@$(HANDOFF_LOAD_ENV) $(PNR_HANDOFF_LOAD) flow/handoff_load.tcl > $(HANDOFF_WORK)/load_layout.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/load_layout.log; exit 1; }
	@grep "^handoff load" $(HANDOFF_WORK)/load_layout.log
	@$(HANDOFF_LOAD_ENV) sta -no_init -no_splash -exit flow/handoff_load.tcl > $(HANDOFF_WORK)/load_timer.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/load_timer.log; exit 1; }
	@if grep -n "^Warning\|^Error" $(HANDOFF_WORK)/load_timer.log; then echo "handoff-check: the timer warned"; exit 1; fi
	@grep "^handoff load" $(HANDOFF_WORK)/load_timer.log
