# the project's own sign-off scripts: OpenROAD scripts run in laypnr, the scan shift in poppy
CHECK_THREADS ?= 4
CHECK_PNR = laypnr -exit

# scan shift of a gate netlist in four states with the kit's models and no timing.
# $(1) folder with files.f and cycles, $(2) harness module
define scan_shift_sim
	cd $(1) && poppy sim -f files.f --top $(2) --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) \
		+cycles=$$(cat cycles) > sim.log 2>&1 || { grep -m 5 -i error sim.log; exit 1; }
endef
