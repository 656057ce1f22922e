include = ["signoff/book_1150_repair.limits.toml", "signoff/book_common.toml", "signoff/book_tick_flags_indicative.toml"]
design = "designs/book_1150_repair.json"

[files]
synth = "build/repair/book/synth/book.v"
def = "build/repair/book/flow/results/asap7/book/base/6_final.def"
gds = "build/repair/book/flow/results/asap7/book/base/6_final.gds"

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
lef = "build/repair/expiry/views/expiry.lef"
gds = "build/repair/expiry/flow/results/asap7/expiry/base/6_final.gds"
lib = { slow = "build/repair/expiry/views/expiry_slow.lib", fast = "build/repair/expiry/views/expiry_fast.lib", typical = "build/repair/expiry/views/expiry_typical.lib" }
report = "build/repair/signoff/expiry_1150_repair/report.json"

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

# The quote router learns of each RECORD_WRITE frame sampled on ring_in from a toggle and two
# copies of the frame's record, written in turn on ring_clk.

[[crossing]]
scheme = "synchroniser"
from = ["record_write_toggle"]
reason = "the toggle that marks a record write sampled on ring_in enters core_clk through a sync_2ff in the quote router"

[[crossing]]
scheme = "qualified"
from = ["record_write_frames"]
to = ["u_quote_router.write_record", "u_quote_router.write_fence"]
reason = "a copy of a record write holds still for two ring cycles after the toggle selects it, and the quote router copies it only in the cycle after the synchronized toggle has changed, at most three core cycles after the ring edge that wrote it"
