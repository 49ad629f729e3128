kind = "block"
kit = "asap7"
cells = 44000

[limits]
# the 2.5% per rail shared as 0.5% in the lane and 2.0% in the top on the compact die
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.25

# functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# compact outline at 62% partition utilization, for example 98.928 x 106.380 um
[[goal]]
figure = "die_area_um2"
max = 10530
