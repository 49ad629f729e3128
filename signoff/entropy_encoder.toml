include = ["signoff/entropy_encoder.limits.toml", "signoff/entropy_encoder.common.toml", "signoff/entropy_encoder.bumps.toml"]
design = "design.json"

# the 800mhz grade: the constraints read GRADE (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "800mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "800mhz" }

# the lane of the same grade: its abstract, GDS, timing views (one per corner) and sign-off report
[vars]
lane_views = "build/lane"

[[macro]]
name = "encoder_lane"
lef = "build/lane/encoder_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane/report.json"

# the reorder banks' memory of the product
[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/synth/entropy_encoder/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
