# settings of the top that every product shares; each product's configuration adds its modes, its lane, its die's bumps,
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
