SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTHESIS_SCRIPT := tools/synthesis.tcl
EQUIVALENCE_SCRIPT := tools/equivalence.py
EQUIVALENCE_WALL_S := 1800
TOOL_THREADS := 4

# synthesis of one level of the grade, with the RTL's own parameters: $(1) level, $(2) folder, $(3)
# the level's sources. The grade's stamp is a prerequisite, and the script reads GRADE from the environment.
define synthesis_rule
$(2)/synth.v: $(2)/sources.f $(2)/grade.stamp $(3) $(SYNTHESIS_SCRIPT) constraints/$(1).sdc constraints/grade.tcl \
		build/macros/macros.json
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $$(@D) rtl $$< > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@if grep -n "SDC-002" $$(@D)/synth.log; then echo "synthesis: a constraint of $(1) was not applied"; exit 1; fi
	@grep -q "^synthesis: grade $(GRADE), core_clk $(GRADE_PERIOD) ps" $$(@D)/synth.log || \
		{ echo "synthesis: $$@ was not made at the $(GRADE) grade's period"; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
	@cat $$(@D)/cell_count.txt
endef
$(eval $(call synthesis_rule,encoder_lane,$(LANE_SYNTH_DIR),$(LANE_RTL_FILES)))
$(eval $(call synthesis_rule,entropy_encoder,$(TOP_SYNTH_DIR),$(TOP_RTL_FILES)))

# trial synthesis of the lane at one substream FIFO depth
build/synth/depth_$(GRADE)/%/cell_count.txt: $(LANE_SYNTH_DIR)/sources.f $(RTL_FILES) $(SYNTHESIS_SCRIPT) constraints/encoder_lane.sdc build/macros/macros.json
	mkdir -p $(@D)
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) encoder_lane $(@D) $* $< > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# equivalence of a netlist with the RTL of its level: $(1) level, $(2) netlist, $(3) output, $(4) the
# level's synthesis folder
define prove_equal
	python3 $(EQUIVALENCE_SCRIPT) $(1) $(2) $(4)/sources.f $(3) --stages $(4)/stages \
		--wall $(EQUIVALENCE_WALL_S) --threads $(TOOL_THREADS) $(addprefix --define ,$(RTL_DEFINES)) > $(3).log 2>&1; \
	status=$$?; tail -3 $(3).log; exit $$status
endef

# trial synthesis of a level of the grade with a list of thresholds of its own: $(1) level, $(2)
# folder, $(3) sources, $(4) thresholds
define trial_synthesis_rule
$(2)/synth.v: $(3) $(RTL_FILES) $(SYNTHESIS_SCRIPT) constraints/$(1).sdc constraints/grade.tcl build/macros/macros.json
	mkdir -p $$(@D)
	SYNTH_VTS="$(4)" $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $$(@D) rtl $(3) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log
endef
TRIAL_DIR := build/synth/trial_$(GRADE)
$(eval $(call trial_synthesis_rule,encoder_lane,$(TRIAL_DIR)/encoder_lane_lvt_rvt,$(LANE_SYNTH_DIR)/sources.f,LVT RVT))
$(eval $(call trial_synthesis_rule,encoder_lane,$(TRIAL_DIR)/encoder_lane_lvt_rvt_slvt,$(LANE_SYNTH_DIR)/sources.f,LVT RVT SLVT))
$(eval $(call trial_synthesis_rule,entropy_encoder,$(TRIAL_DIR)/entropy_encoder_lvt_rvt,$(TOP_SYNTH_DIR)/sources.f,LVT RVT))
$(eval $(call trial_synthesis_rule,entropy_encoder,$(TRIAL_DIR)/entropy_encoder_lvt_rvt_slvt,$(TOP_SYNTH_DIR)/sources.f,LVT RVT SLVT))
