# modes at release 1.0's period and its partition, shared by releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1064" }

[[mode]]
name = "shift"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1064" }

[[macro]]
name = "expiry"
lef = "build/expiry/views/expiry.lef"
gds = "build/expiry/flow/results/asap7/expiry/base/6_final.gds"
lib = { slow = "build/expiry/views/expiry_slow.lib", fast = "build/expiry/views/expiry_fast.lib", typical = "build/expiry/views/expiry_typical.lib" }

# the functional budgets of the interfaces hold in shift mode too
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
