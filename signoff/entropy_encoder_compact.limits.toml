kind = "block"
kit = "asap7"
cells = 30000

[limits]
# the 2.5% per rail shared as 0.5% in the lane and 2.0% in the top on the compact die
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25

# functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# ingress from the adjacent npu
[[timing.port]]
name = "npu_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# egress to the distant noc
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# pass-through bus
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# sustained workload
[[goal]]
figure = "bench_symbols_per_thousand_cycles"
min = 5500

# compact die from the compact lane, the spine, channels and strips, for example 333.072 x 226.800 um
[[goal]]
figure = "die_area_um2"
max = 75700
