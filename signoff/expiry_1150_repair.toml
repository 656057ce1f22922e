include = ["signoff/expiry_1150_repair.limits.toml", "signoff/expiry_common.toml"]
design = "designs/expiry_1150_repair.json"

[files]
synth = "build/repair/expiry/synth/expiry.v"
def = "build/repair/expiry/flow/results/asap7/expiry/base/6_final.def"
gds = "build/repair/expiry/flow/results/asap7/expiry/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/expiry.sdc"]
vars = { SPEED_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/expiry.sdc"]
vars = { SPEED_GRADE = "1150" }

# The speed grade keeps the partition's own share of each core cycle at its edge, 290 ps for an input and
# 260 ps for an output, so the top's share shrinks by the 70 ps of the shorter period: 580 ps from the spine
# register to an input register and 610 ps from an output register to the merge or credit logic. The ring
# and shift budgets are those of release 1.0, and the scan pair leaves 320 ps of a core cycle for the wire.
# scan_en and test_mode are held by case analysis in both modes and need no entry.

[[timing.port]]
name = "sweep_*"
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "node_*"
input_ns = [0.0, 0.58]

[[timing.port]]
name = "quote_*"
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "best_*"
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "core_reset"
input_ns = [0.0, 0.58]

[[timing.port]]
name = "ring_reset"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 7.0]

# After a core reset the core acknowledges a request that was pending at the reset without
# performing it, and loads its return flag from the request's address and lane.

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_read", "u_ring_node.request_address", "u_ring_node.request_data"]
to = ["u_ring_core_port.return_load"]
reason = "the ring node holds the operation while request is high, and the core copies its load flag only on the cycle that the synchronized request raises acknowledge for a request pending at a core reset"
