include = "signoff/encoder_lane_compact.limits.toml"
design = "build/designs/compact/encoder_lane.json"

# the compact product, the 800 MHz block on a smaller outline: the constraints read GRADE
# (constraints/grade.tcl)

[[mode]]
name = "func"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "func", GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "compact" }

# port budgets of the lane, derived from the top's floorplan in the constraints document
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# lane power comes from the top's workload run, at the lane under test (dut.u_lane0)
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 4.0

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[files]
synth = "build/synth/encoder_lane_compact/synth.v"
def = "build/lane_compact/final.def"
gds = "build/lane_compact/final.gds"
