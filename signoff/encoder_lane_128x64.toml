include = "signoff/encoder_lane_128x64.limits.toml"
design = "build/designs/128x64/encoder_lane.json"

# the 128x64 derivative, at 800 MHz on reorder banks split by depth: the constraints read GRADE
# (constraints/grade.tcl)

[[mode]]
name = "func"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "func", GRADE = "128x64" }

[[mode]]
name = "shift"
sdc = ["constraints/encoder_lane.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "128x64" }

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
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram_256x128 = 4.0

[[macro]]
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.v"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[files]
synth = "build/synth/encoder_lane_128x64/synth.v"
def = "build/lane_128x64/final.def"
gds = "build/lane_128x64/final.gds"

# half select of the reorder banks split by depth
[[fault]]
patch = "tests/faults/reorder_select_unregistered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reorder_select_swapped.patch"
fails = "bench"
