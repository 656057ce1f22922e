[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["quote_data[48]", "quote_data[49]", "quote_data[50]"]
reason = "bits 50:48 of a quote are reserved"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_core_port.acknowledge"]
reason = "the request and acknowledge strobes of the four-phase handshake each enter the far clock domain through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.stage1"]
reason = "the asynchronous core reset is synchronized on both edges by its own sync_2ff on core_clk; no register has an asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_sync.stage1"]
reason = "the asynchronous ring reset is synchronized on both edges by its own sync_2ff on ring_clk; no register has an asynchronous clear"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.west_reset"]
reason = "the top's ring node sees the core reset through its own sync_2ff, so that it takes no operation while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_read", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.stage"]
to = ["u_ring_core_port.op_read", "u_ring_core_port.op_address", "u_ring_core_port.op_data", "u_ring_core_port.op_stage"]
reason = "the ring node holds the operation and its stage words while request is high, and the core copies them only on the cycle that the synchronized request starts the operation"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_port.return_data", "u_ring_core_port.return_load"]
to = ["u_ring_node.stage", "u_ring_node.rdata"]
reason = "the core holds its read data and load flag while acknowledge is high, and the ring node loads its stage and read-data registers only when the synchronized acknowledge completes the request"

# The ring keeps its budgets in shift mode, and the scan ports take most of the 10 ns shift cycle
# because the chain passes from the top's segment through all eight partitions.
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
