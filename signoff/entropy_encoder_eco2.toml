include = ["signoff/entropy_encoder.limits.toml", "signoff/entropy_encoder.common.toml"]
design = "eco/ack_message_flags/design.json"

# the 800mhz grade: the constraints read GRADE (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func", GRADE = "800mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift", GRADE = "800mhz" }

# the lane of release 2.1 in the same grade, which the ECO leaves as it is
[vars]
lane_views = "build/lane"

[[macro]]
name = "encoder_lane"
lef = "build/lane/encoder_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }
report = "build/signoff/encoder_lane/report.json"

# The routed top of release 2.1 is the start. The ECO connects spare cells that 2.1 placed and routes
# the changed nets again, so every cell keeps its master and place, fill included, and only wires and
# vias change.
[frozen]
start = "build/top/final.def"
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
synth = "build/eco2/synth/entropy_encoder/synth.v"
def = "build/eco2/top/final.def"
gds = "build/eco2/top/final.gds"
