[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The ring and the core meet only through the operation handshake, so each crossing is either a
# two-flop synchronizer or a register that the handshake holds stable while the far side loads it.

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_core_port.acknowledge"]
reason = "the request and acknowledge strobes of the four-phase handshake each enter the far clock domain through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_reset_in"]
reason = "the ring node sees the core reset through its own sync_2ff, so that it takes no operation while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_read", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.stage"]
to = ["u_ring_core_port.op_read", "u_ring_core_port.op_address", "u_ring_core_port.op_data", "u_ring_core_port.op_stage"]
reason = "the ring node holds the operation and its stage words while request is high, and the core copies them only on the cycle that the synchronized request starts the operation"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_port.return_data", "u_ring_core_port.return_load"]
to = ["u_ring_node.stage"]
reason = "the core holds its read data and load flag while acknowledge is high, and the ring node loads its stage registers only when the synchronized acknowledge completes the request"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
