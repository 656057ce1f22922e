include = "signoff/book.limits.toml"
design = "design.json"

[files]
synth = "build/book/synth/book.v"
def = "build/book/flow/results/asap7/book/base/6_final.def"
gds = "build/book/flow/results/asap7/book/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/book.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/book.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "expiry"
lef = "build/expiry/views/expiry.lef"
gds = "build/expiry/flow/results/asap7/expiry/base/6_final.gds"
lib = { slow = "build/expiry/views/expiry_slow.lib", fast = "build/expiry/views/expiry_fast.lib", typical = "build/expiry/views/expiry_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The functional budgets hold in shift mode too, and the scan ports take most of the 10 ns shift
# cycle because the chain passes from the top's segment through all eight partitions.
[[timing.port]]
name = "tick_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "quote_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
