include = ["signoff/entropy_encoder_compact.limits.toml", "signoff/entropy_encoder.common.toml", "signoff/entropy_encoder_compact.bumps.toml"]
design = "build/designs/compact/design.json"

# the compact product, the 800 MHz block on a smaller die: the constraints read GRADE
# (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "compact" }

# the lane of the same product: its abstract, GDS, timing views (one per corner) and sign-off report
[vars]
lane_views = "build/lane_compact"

[[macro]]
name = "encoder_lane"
lef = "build/lane_compact/encoder_lane.lef"
gds = "build/lane_compact/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane_compact/report.json"

# the reorder banks' memory of the product
[[macro]]
name = "fakeram7_256x32"

[files]
synth = "build/synth/entropy_encoder_compact/synth.v"
def = "build/top_compact/final.def"
gds = "build/top_compact/final.gds"
