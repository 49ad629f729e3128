include = ["signoff/entropy_encoder_128x64.limits.toml", "signoff/entropy_encoder.common.toml", "signoff/entropy_encoder.bumps.toml"]
design = "build/designs/128x64/design.json"

# the 128x64 derivative, at 800 MHz on reorder banks split by depth: the constraints read GRADE
# (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "128x64" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "128x64" }

# the lane of the same grade: its abstract, GDS, timing views (one per corner) and sign-off report
[vars]
lane_views = "build/lane_128x64"

[[macro]]
name = "encoder_lane"
lef = "build/lane_128x64/encoder_lane.lef"
gds = "build/lane_128x64/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane_128x64/report.json"

# the reorder banks' memory of the product
[[macro]]
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.v"

[files]
synth = "build/synth/entropy_encoder_128x64/synth.v"
def = "build/top_128x64/final.def"
gds = "build/top_128x64/final.gds"
