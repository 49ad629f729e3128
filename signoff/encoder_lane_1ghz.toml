include = "signoff/encoder_lane_1ghz.limits.toml"
design = "build/designs/1ghz/encoder_lane.json"

# the 1ghz grade: the constraints read GRADE (constraints/grade.tcl)

[[mode]]
name = "func"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "1ghz" }

# port budgets of the lane at 1.0 ns, derived from the spine's wire in the constraints document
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
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# lane power comes from the top's workload run, at the lane under test (dut.u_lane0)
[power]
mode = "func"
workload = "test=workload"
# the memories' figures at 800 MHz scaled by the clock
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram_256x128 = 5.0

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
synth = "build/synth/encoder_lane_1ghz/synth.v"
def = "build/lane_1ghz/final.def"
gds = "build/lane_1ghz/final.gds"
