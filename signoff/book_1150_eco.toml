include = ["signoff/book_1150_eco.limits.toml", "signoff/book_common.toml", "signoff/book_tick_flags_indicative.toml"]
design = "designs/book_1150_eco.json"

[files]
synth = "build/1150/indicative/synth/book.v"
def = "build/1150/book/flow/results/asap7/book/eco/6_final.def"
gds = "build/1150/book/flow/results/asap7/book/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1150" }

# the grade's partition, its views and its own sign-off run, as in release 1.4
[[macro]]
name = "expiry"
lef = "build/1150/expiry/views/expiry.lef"
gds = "build/1150/expiry/flow/results/asap7/expiry/base/6_final.gds"
lib = { slow = "build/1150/expiry/views/expiry_slow.lib", fast = "build/1150/expiry/views/expiry_fast.lib", typical = "build/1150/expiry/views/expiry_typical.lib" }
report = "build/1150/signoff/expiry_1150/report.json"

# the functional budgets of the interfaces hold in shift mode too
[[timing.port]]
name = "tick_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "quote_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

# release 1.4's routed grade top, after its hold repair and fill, is the start; the change
# wires spare cells on M1 to M4 only
[frozen]
start = "build/1150/book/flow/results/asap7/book/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
# the list is written by make grade-book-1150-eco-except from the change's lists of nets
except = [
  "net10999",
  "net13142",
  "net6096",
  "net8464",
  "net9722",
  "spare_c04_low0",
  "spare_c04_low1",
  "spare_c15_low0",
  "spare_c15_low1",
  "tick_data[56]",
  "u_tick_ingress.eco_accepted_n",
  "u_tick_ingress.eco_carry_in",
  "u_tick_ingress.eco_delivered_ordinary",
  "u_tick_ingress.eco_dropped",
  "u_tick_ingress.eco_dropped_n",
  "u_tick_ingress.eco_flag",
  "u_tick_ingress.eco_flag_delay",
  "u_tick_ingress.eco_flag_delay_n",
  "u_tick_ingress.eco_flag_n",
  "u_tick_ingress.eco_flag_port",
  "u_tick_ingress.eco_start",
  "u_tick_ingress.eco_start_n",
]
reason = "the nets of the change, routed again on M2 to M4 or cut back there, since the spare cells that release 1.4 placed are wired in on M1 to M4 and the vias between them; every other wire and every shape above M4 stays as in the start"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
