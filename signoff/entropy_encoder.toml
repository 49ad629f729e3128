include = "signoff/entropy_encoder.limits.toml"
design = "design.json"

# the lane's timing views, one per corner, from the lane's layout
[vars]
lane_views = "build/lane"

[[mode]]
name = "func"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/entropy_encoder.sdc"]
vars = { TIMING_MODE = "shift" }

# port budgets in shift mode, the same as in func, and drivers and loads of every port
[[timing.port]]
name = "npu_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egress_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "npu_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "egress_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bus_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "encoder_lane"
lef = "build/top/encoder_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "$lane_views/encoder_lane_slow.lib", typical = "$lane_views/encoder_lane_typical.lib", fast = "$lane_views/encoder_lane_fast.lib" }

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and meets its own three-flop reset_sync, u_core_reset_sync or u_fabric_reset_sync"

# egress FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.commit_gray", "u_egress_fifo.read_gray"]
reason = "Gray-coded committed packet count and word read pointer, each stepping by one bit, through two-flop sync_cell wrappers"

# reset exchange
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.request", "u_egress_fifo.acknowledge"]
reason = "level request and acknowledge of the reset exchange, each held until the other side has answered"

# egress FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.storage*"]
reason = "FIFO words on core_clk are read on fabric_clk only after the committed count, synchronized from commit_gray, shows their packet stored"

# supplies fed at the chip's bumps: a checkerboard of VDD and VSS bumps 43.2 um apart across and
# 40 um apart along the M9 straps, each bump on the strap of its rail at three points under its
# 16 um pad
[power]
sources.VDD = [
    ["M9", 4.6, 14.42], ["M9", 4.6, 20.42], ["M9", 4.6, 26.42],
    ["M9", 4.6, 94.42], ["M9", 4.6, 100.42], ["M9", 4.6, 106.42],
    ["M9", 4.6, 174.42], ["M9", 4.6, 180.42], ["M9", 4.6, 186.42],
    ["M9", 47.8, 54.42], ["M9", 47.8, 60.42], ["M9", 47.8, 66.42],
    ["M9", 47.8, 134.42], ["M9", 47.8, 140.42], ["M9", 47.8, 146.42],
    ["M9", 47.8, 214.42], ["M9", 47.8, 220.42], ["M9", 47.8, 226.42],
    ["M9", 91, 14.42], ["M9", 91, 20.42], ["M9", 91, 26.42],
    ["M9", 91, 94.42], ["M9", 91, 100.42], ["M9", 91, 106.42],
    ["M9", 91, 174.42], ["M9", 91, 180.42], ["M9", 91, 186.42],
    ["M9", 134.2, 54.42], ["M9", 134.2, 60.42], ["M9", 134.2, 66.42],
    ["M9", 134.2, 134.42], ["M9", 134.2, 140.42], ["M9", 134.2, 146.42],
    ["M9", 134.2, 214.42], ["M9", 134.2, 220.42], ["M9", 134.2, 226.42],
    ["M9", 177.4, 14.42], ["M9", 177.4, 20.42], ["M9", 177.4, 26.42],
    ["M9", 177.4, 94.42], ["M9", 177.4, 100.42], ["M9", 177.4, 106.42],
    ["M9", 177.4, 174.42], ["M9", 177.4, 180.42], ["M9", 177.4, 186.42],
    ["M9", 220.6, 54.42], ["M9", 220.6, 60.42], ["M9", 220.6, 66.42],
    ["M9", 220.6, 134.42], ["M9", 220.6, 140.42], ["M9", 220.6, 146.42],
    ["M9", 220.6, 214.42], ["M9", 220.6, 220.42], ["M9", 220.6, 226.42],
    ["M9", 263.8, 14.42], ["M9", 263.8, 20.42], ["M9", 263.8, 26.42],
    ["M9", 263.8, 94.42], ["M9", 263.8, 100.42], ["M9", 263.8, 106.42],
    ["M9", 263.8, 174.42], ["M9", 263.8, 180.42], ["M9", 263.8, 186.42],
    ["M9", 307, 54.42], ["M9", 307, 60.42], ["M9", 307, 66.42],
    ["M9", 307, 134.42], ["M9", 307, 140.42], ["M9", 307, 146.42],
    ["M9", 307, 214.42], ["M9", 307, 220.42], ["M9", 307, 226.42],
    ["M9", 350.2, 14.42], ["M9", 350.2, 20.42], ["M9", 350.2, 26.42],
    ["M9", 350.2, 94.42], ["M9", 350.2, 100.42], ["M9", 350.2, 106.42],
    ["M9", 350.2, 174.42], ["M9", 350.2, 180.42], ["M9", 350.2, 186.42],
]
sources.VSS = [
    ["M9", 2, 54.42], ["M9", 2, 60.42], ["M9", 2, 66.42],
    ["M9", 2, 134.42], ["M9", 2, 140.42], ["M9", 2, 146.42],
    ["M9", 2, 214.42], ["M9", 2, 220.42], ["M9", 2, 226.42],
    ["M9", 45.2, 14.42], ["M9", 45.2, 20.42], ["M9", 45.2, 26.42],
    ["M9", 45.2, 94.42], ["M9", 45.2, 100.42], ["M9", 45.2, 106.42],
    ["M9", 45.2, 174.42], ["M9", 45.2, 180.42], ["M9", 45.2, 186.42],
    ["M9", 88.4, 54.42], ["M9", 88.4, 60.42], ["M9", 88.4, 66.42],
    ["M9", 88.4, 134.42], ["M9", 88.4, 140.42], ["M9", 88.4, 146.42],
    ["M9", 88.4, 214.42], ["M9", 88.4, 220.42], ["M9", 88.4, 226.42],
    ["M9", 131.6, 14.42], ["M9", 131.6, 20.42], ["M9", 131.6, 26.42],
    ["M9", 131.6, 94.42], ["M9", 131.6, 100.42], ["M9", 131.6, 106.42],
    ["M9", 131.6, 174.42], ["M9", 131.6, 180.42], ["M9", 131.6, 186.42],
    ["M9", 174.8, 54.42], ["M9", 174.8, 60.42], ["M9", 174.8, 66.42],
    ["M9", 174.8, 134.42], ["M9", 174.8, 140.42], ["M9", 174.8, 146.42],
    ["M9", 174.8, 214.42], ["M9", 174.8, 220.42], ["M9", 174.8, 226.42],
    ["M9", 218, 14.42], ["M9", 218, 20.42], ["M9", 218, 26.42],
    ["M9", 218, 94.42], ["M9", 218, 100.42], ["M9", 218, 106.42],
    ["M9", 218, 174.42], ["M9", 218, 180.42], ["M9", 218, 186.42],
    ["M9", 261.2, 54.42], ["M9", 261.2, 60.42], ["M9", 261.2, 66.42],
    ["M9", 261.2, 134.42], ["M9", 261.2, 140.42], ["M9", 261.2, 146.42],
    ["M9", 261.2, 214.42], ["M9", 261.2, 220.42], ["M9", 261.2, 226.42],
    ["M9", 304.4, 14.42], ["M9", 304.4, 20.42], ["M9", 304.4, 26.42],
    ["M9", 304.4, 94.42], ["M9", 304.4, 100.42], ["M9", 304.4, 106.42],
    ["M9", 304.4, 174.42], ["M9", 304.4, 180.42], ["M9", 304.4, 186.42],
    ["M9", 347.6, 54.42], ["M9", 347.6, 60.42], ["M9", 347.6, 66.42],
    ["M9", 347.6, 134.42], ["M9", 347.6, 140.42], ["M9", 347.6, 146.42],
    ["M9", 347.6, 214.42], ["M9", 347.6, 220.42], ["M9", 347.6, 226.42],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[files]
synth = "build/synth/entropy_encoder/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
