# testbench runs in poppy: four states after reset, and the reset cases from a random
# two-state start of the design.
BENCH_TOP := entropy_encoder_tb
BENCH_PLUSARGS ?=
BENCH_PERIOD = +period_ns=$(shell python3 -c "print($(GRADE_PERIOD) / 1000)")
BENCH_SEEDS ?= 1 2 3
BENCH_RESET_TESTS ?= resets reset_sweep_core reset_sweep_fabric
BENCH_THREADS ?= 2

.PHONY: bench-xcheck bench-random bench-sim

# the product's top design file, which the Makefile writes for every product but 800mhz, and its
# RTL defines
BENCH_DESIGN ?= $(if $(filter 800mhz,$(GRADE)),design.json,$(GRADE_DESIGN_DIR)/design.json)
BENCH_DEFINES := $(addprefix +define+,$(RTL_DEFINES))

# macro and clock gate models first, then the design and bench files of the design file
$(BENCH_DIR)/bench.f: $(BENCH_DESIGN) $(wildcard tb/models/*.v)
	mkdir -p $(@D)
	python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sorted(glob.glob("tb/models/*.v")) + d["files"] + d["bench"]["files"]))' $< > $@

# $(1) test, $(2) log name, $(3) more options
define bench_sim
	poppy sim -f $(BENCH_DIR)/bench.f --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(BENCH_THREADS) \
		$(BENCH_DEFINES) $(3) \
		+test=$(1) $(BENCH_PLUSARGS) $(BENCH_PERIOD) > $(BENCH_DIR)/$(2).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_DIR)/$(2).log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$(2).log; then \
		echo "$(2): pass"; \
	else \
		echo "$(2): FAIL (exit $$status)"; grep -m 5 -i "BENCH FAIL\|error" $(BENCH_DIR)/$(2).log; false; \
	fi
endef

bench-xcheck: $(BENCH_DIR)/bench.f
	@$(call bench_sim,xcheck,xcheck,)

bench-random: $(BENCH_DIR)/bench.f
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
		for test in $(BENCH_RESET_TESTS); do \
			( $(call bench_sim,$$test,$$test.random$$seed,--two-state=random:$$seed --two-state-module entropy_encoder) ) || failed=1; \
		done; \
	done; \
	exit $$failed

bench-sim: bench-xcheck bench-random
