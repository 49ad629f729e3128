include = ["signoff/entropy_encoder.limits.toml", "signoff/entropy_encoder.common.toml"]
design = "eco/ack_table_state/design.json"

# the routed top of release 1.1 as the start; the ECO moves no cell of it
[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 1 adds the acknowledgement's table bits to the signed top of release 1.1 and leaves its ports, pins and outline"

[[goal]]
figure = "cells_moved"
max = 0

# The patched netlist adds 78 flops and 108 gates and leaves 6 frozen gates without loads
# (scripts/eco_derive.py). The layout adds up to 8 copies of clock leaf buffers at their fanout
# limit and some 40 repair buffers, and removes the repair buffers of the 6 nets whose loads move.
[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_removed"
max = 24

[files]
synth = "build/eco1/synth/entropy_encoder/synth.v"
def = "build/eco1/top/final.def"
gds = "build/eco1/top/final.gds"
