SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

SYNTHESIS_SCRIPT := tools/synthesis.tcl
EQUIVALENCE_SCRIPT := tools/equivalence.py
EQUIVALENCE_WALL_S := 1800
TOOL_THREADS := 4

# synthesis of one level, with the RTL's own parameters
build/synth/%/synth.v: build/synth/%/sources.f $(RTL_FILES) $(SYNTHESIS_SCRIPT) constraints/%.sdc build/macros/macros.json
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $* $(@D) rtl $< > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@if grep -n "SDC-002" $(@D)/synth.log; then echo "synthesis: a constraint of $* was not applied"; exit 1; fi
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cell_count.txt

# synthesis of a level from another source list, such as an ECO's patched copy: $(1) level, $(2) folder,
# $(3) source list
define synthesize
	mkdir -p $(2)
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) rtl $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@if grep -n "SDC-002" $(2)/synth.log; then echo "synthesis: a constraint of $(1) was not applied"; exit 1; fi
	@cat $(2)/cell_count.txt
endef

# trial synthesis of the lane at one substream FIFO depth
build/synth/depth/%/cell_count.txt: build/synth/encoder_lane/sources.f $(RTL_FILES) $(SYNTHESIS_SCRIPT) constraints/encoder_lane.sdc build/macros/macros.json
	mkdir -p $(@D)
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) encoder_lane $(@D) $* $< > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# equivalence of a netlist with the RTL of its level
define prove_equal
	python3 $(EQUIVALENCE_SCRIPT) $(1) $(2) build/synth/$(1)/sources.f $(3) --stages build/synth/$(1)/stages \
		--wall $(EQUIVALENCE_WALL_S) --threads $(TOOL_THREADS) > $(3).log 2>&1; \
	status=$$?; tail -3 $(3).log; exit $$status
endef
