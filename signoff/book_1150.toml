include = ["signoff/book_1150.limits.toml", "signoff/book_common.toml", "signoff/book_tick_flags.toml"]
design = "designs/book_1150.json"

[files]
synth = "build/1150/book/synth/book.v"
def = "build/1150/book/flow/results/asap7/book/base/6_final.def"
gds = "build/1150/book/flow/results/asap7/book/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/book.sdc"]
vars = { SPEED_GRADE = "1150" }

# the grade's partition, its views and its own sign-off run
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
