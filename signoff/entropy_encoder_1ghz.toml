include = ["signoff/entropy_encoder_1ghz.limits.toml", "signoff/entropy_encoder.common.toml", "signoff/entropy_encoder.bumps.toml"]
design = "build/designs/1ghz/design.json"

# the 1ghz grade: the constraints read GRADE (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "1ghz" }

# the lane of the same grade: its abstract, GDS, timing views (one per corner) and sign-off report
[vars]
lane_views = "build/lane_1ghz"

[[macro]]
name = "encoder_lane"
lef = "build/lane_1ghz/encoder_lane.lef"
gds = "build/lane_1ghz/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane_1ghz/report.json"

# the reorder banks' memory of the product
[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/synth/entropy_encoder_1ghz/synth.v"
def = "build/top_1ghz/final.def"
gds = "build/top_1ghz/final.gds"
