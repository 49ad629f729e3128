# settings of the top that every product shares; each product's configuration adds its modes, its lane,
# its reorder bank memory and its files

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
name = "fakeram_256x128"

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
# 40 um apart along the M9 straps, each bump on every strap of its rail under its 16 um pad, at
# three points
[power]
sources.VDD = [
    ["M9", 4, 14.42], ["M9", 4, 20.42], ["M9", 4, 26.42], ["M9", 10, 14.42], ["M9", 10, 20.42], ["M9", 10, 26.42],
    ["M9", 4, 94.42], ["M9", 4, 100.42], ["M9", 4, 106.42], ["M9", 10, 94.42], ["M9", 10, 100.42], ["M9", 10, 106.42],
    ["M9", 4, 174.42], ["M9", 4, 180.42], ["M9", 4, 186.42], ["M9", 10, 174.42], ["M9", 10, 180.42], ["M9", 10, 186.42],
    ["M9", 46, 54.42], ["M9", 46, 60.42], ["M9", 46, 66.42], ["M9", 52, 54.42], ["M9", 52, 60.42], ["M9", 52, 66.42],
    ["M9", 46, 134.42], ["M9", 46, 140.42], ["M9", 46, 146.42], ["M9", 52, 134.42], ["M9", 52, 140.42], ["M9", 52, 146.42],
    ["M9", 46, 214.42], ["M9", 46, 220.42], ["M9", 46, 226.42], ["M9", 52, 214.42], ["M9", 52, 220.42], ["M9", 52, 226.42],
    ["M9", 88, 14.42], ["M9", 88, 20.42], ["M9", 88, 26.42], ["M9", 94, 14.42], ["M9", 94, 20.42], ["M9", 94, 26.42],
    ["M9", 88, 94.42], ["M9", 88, 100.42], ["M9", 88, 106.42], ["M9", 94, 94.42], ["M9", 94, 100.42], ["M9", 94, 106.42],
    ["M9", 88, 174.42], ["M9", 88, 180.42], ["M9", 88, 186.42], ["M9", 94, 174.42], ["M9", 94, 180.42], ["M9", 94, 186.42],
    ["M9", 130, 54.42], ["M9", 130, 60.42], ["M9", 130, 66.42], ["M9", 136, 54.42], ["M9", 136, 60.42], ["M9", 136, 66.42], ["M9", 142, 54.42], ["M9", 142, 60.42], ["M9", 142, 66.42],
    ["M9", 130, 134.42], ["M9", 130, 140.42], ["M9", 130, 146.42], ["M9", 136, 134.42], ["M9", 136, 140.42], ["M9", 136, 146.42], ["M9", 142, 134.42], ["M9", 142, 140.42], ["M9", 142, 146.42],
    ["M9", 130, 214.42], ["M9", 130, 220.42], ["M9", 130, 226.42], ["M9", 136, 214.42], ["M9", 136, 220.42], ["M9", 136, 226.42], ["M9", 142, 214.42], ["M9", 142, 220.42], ["M9", 142, 226.42],
    ["M9", 172, 14.42], ["M9", 172, 20.42], ["M9", 172, 26.42], ["M9", 178, 14.42], ["M9", 178, 20.42], ["M9", 178, 26.42], ["M9", 184, 14.42], ["M9", 184, 20.42], ["M9", 184, 26.42],
    ["M9", 172, 94.42], ["M9", 172, 100.42], ["M9", 172, 106.42], ["M9", 178, 94.42], ["M9", 178, 100.42], ["M9", 178, 106.42], ["M9", 184, 94.42], ["M9", 184, 100.42], ["M9", 184, 106.42],
    ["M9", 172, 174.42], ["M9", 172, 180.42], ["M9", 172, 186.42], ["M9", 178, 174.42], ["M9", 178, 180.42], ["M9", 178, 186.42], ["M9", 184, 174.42], ["M9", 184, 180.42], ["M9", 184, 186.42],
    ["M9", 220, 54.42], ["M9", 220, 60.42], ["M9", 220, 66.42], ["M9", 226, 54.42], ["M9", 226, 60.42], ["M9", 226, 66.42],
    ["M9", 220, 134.42], ["M9", 220, 140.42], ["M9", 220, 146.42], ["M9", 226, 134.42], ["M9", 226, 140.42], ["M9", 226, 146.42],
    ["M9", 220, 214.42], ["M9", 220, 220.42], ["M9", 220, 226.42], ["M9", 226, 214.42], ["M9", 226, 220.42], ["M9", 226, 226.42],
    ["M9", 262, 14.42], ["M9", 262, 20.42], ["M9", 262, 26.42], ["M9", 268, 14.42], ["M9", 268, 20.42], ["M9", 268, 26.42],
    ["M9", 262, 94.42], ["M9", 262, 100.42], ["M9", 262, 106.42], ["M9", 268, 94.42], ["M9", 268, 100.42], ["M9", 268, 106.42],
    ["M9", 262, 174.42], ["M9", 262, 180.42], ["M9", 262, 186.42], ["M9", 268, 174.42], ["M9", 268, 180.42], ["M9", 268, 186.42],
    ["M9", 304, 54.42], ["M9", 304, 60.42], ["M9", 304, 66.42], ["M9", 310, 54.42], ["M9", 310, 60.42], ["M9", 310, 66.42],
    ["M9", 304, 134.42], ["M9", 304, 140.42], ["M9", 304, 146.42], ["M9", 310, 134.42], ["M9", 310, 140.42], ["M9", 310, 146.42],
    ["M9", 304, 214.42], ["M9", 304, 220.42], ["M9", 304, 226.42], ["M9", 310, 214.42], ["M9", 310, 220.42], ["M9", 310, 226.42],
    ["M9", 346, 14.42], ["M9", 346, 20.42], ["M9", 346, 26.42], ["M9", 352, 14.42], ["M9", 352, 20.42], ["M9", 352, 26.42],
    ["M9", 346, 94.42], ["M9", 346, 100.42], ["M9", 346, 106.42], ["M9", 352, 94.42], ["M9", 352, 100.42], ["M9", 352, 106.42],
    ["M9", 346, 174.42], ["M9", 346, 180.42], ["M9", 346, 186.42], ["M9", 352, 174.42], ["M9", 352, 180.42], ["M9", 352, 186.42],
]
sources.VSS = [
    ["M9", 1, 54.42], ["M9", 1, 60.42], ["M9", 1, 66.42], ["M9", 7, 54.42], ["M9", 7, 60.42], ["M9", 7, 66.42],
    ["M9", 1, 134.42], ["M9", 1, 140.42], ["M9", 1, 146.42], ["M9", 7, 134.42], ["M9", 7, 140.42], ["M9", 7, 146.42],
    ["M9", 1, 214.42], ["M9", 1, 220.42], ["M9", 1, 226.42], ["M9", 7, 214.42], ["M9", 7, 220.42], ["M9", 7, 226.42],
    ["M9", 43, 14.42], ["M9", 43, 20.42], ["M9", 43, 26.42], ["M9", 49, 14.42], ["M9", 49, 20.42], ["M9", 49, 26.42], ["M9", 55, 14.42], ["M9", 55, 20.42], ["M9", 55, 26.42],
    ["M9", 43, 94.42], ["M9", 43, 100.42], ["M9", 43, 106.42], ["M9", 49, 94.42], ["M9", 49, 100.42], ["M9", 49, 106.42], ["M9", 55, 94.42], ["M9", 55, 100.42], ["M9", 55, 106.42],
    ["M9", 43, 174.42], ["M9", 43, 180.42], ["M9", 43, 186.42], ["M9", 49, 174.42], ["M9", 49, 180.42], ["M9", 49, 186.42], ["M9", 55, 174.42], ["M9", 55, 180.42], ["M9", 55, 186.42],
    ["M9", 85, 54.42], ["M9", 85, 60.42], ["M9", 85, 66.42], ["M9", 91, 54.42], ["M9", 91, 60.42], ["M9", 91, 66.42], ["M9", 97, 54.42], ["M9", 97, 60.42], ["M9", 97, 66.42],
    ["M9", 85, 134.42], ["M9", 85, 140.42], ["M9", 85, 146.42], ["M9", 91, 134.42], ["M9", 91, 140.42], ["M9", 91, 146.42], ["M9", 97, 134.42], ["M9", 97, 140.42], ["M9", 97, 146.42],
    ["M9", 85, 214.42], ["M9", 85, 220.42], ["M9", 85, 226.42], ["M9", 91, 214.42], ["M9", 91, 220.42], ["M9", 91, 226.42], ["M9", 97, 214.42], ["M9", 97, 220.42], ["M9", 97, 226.42],
    ["M9", 133, 14.42], ["M9", 133, 20.42], ["M9", 133, 26.42], ["M9", 139, 14.42], ["M9", 139, 20.42], ["M9", 139, 26.42],
    ["M9", 133, 94.42], ["M9", 133, 100.42], ["M9", 133, 106.42], ["M9", 139, 94.42], ["M9", 139, 100.42], ["M9", 139, 106.42],
    ["M9", 133, 174.42], ["M9", 133, 180.42], ["M9", 133, 186.42], ["M9", 139, 174.42], ["M9", 139, 180.42], ["M9", 139, 186.42],
    ["M9", 175, 54.42], ["M9", 175, 60.42], ["M9", 175, 66.42], ["M9", 181, 54.42], ["M9", 181, 60.42], ["M9", 181, 66.42],
    ["M9", 175, 134.42], ["M9", 175, 140.42], ["M9", 175, 146.42], ["M9", 181, 134.42], ["M9", 181, 140.42], ["M9", 181, 146.42],
    ["M9", 175, 214.42], ["M9", 175, 220.42], ["M9", 175, 226.42], ["M9", 181, 214.42], ["M9", 181, 220.42], ["M9", 181, 226.42],
    ["M9", 217, 14.42], ["M9", 217, 20.42], ["M9", 217, 26.42], ["M9", 223, 14.42], ["M9", 223, 20.42], ["M9", 223, 26.42],
    ["M9", 217, 94.42], ["M9", 217, 100.42], ["M9", 217, 106.42], ["M9", 223, 94.42], ["M9", 223, 100.42], ["M9", 223, 106.42],
    ["M9", 217, 174.42], ["M9", 217, 180.42], ["M9", 217, 186.42], ["M9", 223, 174.42], ["M9", 223, 180.42], ["M9", 223, 186.42],
    ["M9", 259, 54.42], ["M9", 259, 60.42], ["M9", 259, 66.42], ["M9", 265, 54.42], ["M9", 265, 60.42], ["M9", 265, 66.42], ["M9", 271, 54.42], ["M9", 271, 60.42], ["M9", 271, 66.42],
    ["M9", 259, 134.42], ["M9", 259, 140.42], ["M9", 259, 146.42], ["M9", 265, 134.42], ["M9", 265, 140.42], ["M9", 265, 146.42], ["M9", 271, 134.42], ["M9", 271, 140.42], ["M9", 271, 146.42],
    ["M9", 259, 214.42], ["M9", 259, 220.42], ["M9", 259, 226.42], ["M9", 265, 214.42], ["M9", 265, 220.42], ["M9", 265, 226.42], ["M9", 271, 214.42], ["M9", 271, 220.42], ["M9", 271, 226.42],
    ["M9", 301, 14.42], ["M9", 301, 20.42], ["M9", 301, 26.42], ["M9", 307, 14.42], ["M9", 307, 20.42], ["M9", 307, 26.42], ["M9", 313, 14.42], ["M9", 313, 20.42], ["M9", 313, 26.42],
    ["M9", 301, 94.42], ["M9", 301, 100.42], ["M9", 301, 106.42], ["M9", 307, 94.42], ["M9", 307, 100.42], ["M9", 307, 106.42], ["M9", 313, 94.42], ["M9", 313, 100.42], ["M9", 313, 106.42],
    ["M9", 301, 174.42], ["M9", 301, 180.42], ["M9", 301, 186.42], ["M9", 307, 174.42], ["M9", 307, 180.42], ["M9", 307, 186.42], ["M9", 313, 174.42], ["M9", 313, 180.42], ["M9", 313, 186.42],
    ["M9", 349, 54.42], ["M9", 349, 60.42], ["M9", 349, 66.42], ["M9", 355, 54.42], ["M9", 355, 60.42], ["M9", 355, 66.42],
    ["M9", 349, 134.42], ["M9", 349, 140.42], ["M9", 349, 146.42], ["M9", 355, 134.42], ["M9", 355, 140.42], ["M9", 355, 146.42],
    ["M9", 349, 214.42], ["M9", 349, 220.42], ["M9", 349, 226.42], ["M9", 355, 214.42], ["M9", 355, 220.42], ["M9", 355, 226.42],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
