# The bench and cases of ECO 2 on the RTL of release 2.1, whose acknowledgements leave egress_tuser
# at 0, must fail the workload on the acknowledgement check.
ECO2_FAULT := $(ECO2_DIR)/fault
ECO2_FAULT_MESSAGE := BENCH FAIL workload .*: acknowledgement seq [0-9]* has egress_tuser 00, not 03

.PHONY: eco2-bench-fault

eco2-bench-fault: BENCH_DIR := $(ECO2_FAULT)/bench
eco2-bench-fault: BENCH_DESIGN := $(ECO2_FAULT)/design.json
eco2-bench-fault: BENCH_PLUSARGS := +cases=$(ECO2_FAULT)/tests/cases/
eco2-bench-fault:
	rm -rf $(ECO2_FAULT)
	mkdir -p $(ECO2_FAULT)
	cp -r rtl tb model tests $(ECO2_FAULT)/
	rm -rf $(ECO2_FAULT)/model/__pycache__ $(ECO2_FAULT)/model/tests/__pycache__
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO2_FAULT) < eco/ack_message_flags/test.patch
	cd $(ECO2_FAULT) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }

# the design file of ECO 2 on this copy
	sed 's|$(ECO2_TREE)/|$(ECO2_FAULT)/|g' eco/ack_message_flags/design.json > $(BENCH_DESIGN)
	$(MAKE) --no-print-directory BENCH_DIR=$(BENCH_DIR) BENCH_DESIGN=$(BENCH_DESIGN) $(BENCH_DIR)/bench.f

	@if ( $(call bench_sim,workload,workload,) ); then \
		echo "eco2-bench-fault: release 2.1 passes the bench of ECO 2"; exit 1; \
	fi
	@grep -m 1 "$(ECO2_FAULT_MESSAGE)" $(BENCH_DIR)/workload.log || \
		{ echo "eco2-bench-fault: the workload failed, but not on the acknowledgement flags"; exit 1; }
