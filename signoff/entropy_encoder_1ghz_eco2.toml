include = ["signoff/entropy_encoder_1ghz.limits.toml", "signoff/entropy_encoder.common.toml"]
design = "build/eco2/designs/1ghz/design.json"

# the 1ghz grade: the constraints read GRADE (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "1ghz" }

# the lane of release 2.1 in the same grade, which the ECO leaves as it is
[vars]
lane_views = "build/lane_1ghz"

[[macro]]
name = "encoder_lane"
lef = "build/lane_1ghz/encoder_lane.lef"
gds = "build/lane_1ghz/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane_1ghz/report.json"

# The routed top of release 2.1 is the start. The ECO connects spare cells that 2.1 placed and routes
# the changed nets again, so every cell keeps its master and place, fill included, and only wires and
# vias change.
[frozen]
start = "build/top_1ghz/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 sets the message flags of every acknowledgement in metal alone, on the base layers of release 2.1, and leaves the top's ports, pins and outline"

# A metal-only change adds, removes, moves and resizes no cell: the spares that it uses are cells of
# release 2.1. The count of rerouted nets has no bound and is recorded.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[files]
synth = "build/eco2/synth/entropy_encoder_1ghz/synth.v"
def = "build/eco2/top_1ghz/final.def"
gds = "build/eco2/top_1ghz/final.gds"
