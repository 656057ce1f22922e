include = ["signoff/expiry.limits.toml", "signoff/expiry_common.toml"]
design = "designs/expiry.json"

[files]
synth = "build/expiry/synth/expiry.v"
def = "build/expiry/flow/results/asap7/expiry/base/6_final.def"
gds = "build/expiry/flow/results/asap7/expiry/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/expiry.sdc"]
vars = { SPEED_GRADE = "1064" }

[[mode]]
name = "shift"
sdc = ["constraints/expiry.sdc"]
vars = { SPEED_GRADE = "1064" }

# Every input is registered next to its pin and every output leaves a register, so the partition needs
# little of each cycle at its edge. An input keeps 290 ps (less 30 ps of uncertainty) for a pin buffer and
# the register's setup, and the top gets 650 ps for the spine register's clock-to-output and about 450 um
# of spine to column 3. An output keeps 260 ps for its register's clock-to-output and the buffer at the
# pin, and the top gets 680 ps for the wire to the spine and the merge node's compare and select ahead of
# the list register, or for sweep_ready on its way from column 3 to the tick port in the west column.
#
# A ring frame or a scan bit passes from one partition's register to the next partition's pin with no
# register in the top, so each such pair of budgets leaves time for that wire: 1.5 ns of the 4 ns ring
# cycle, 390 ps of a core cycle on the scan chains in func mode, and 3 ns of the 10 ns shift cycle.
# scan_en and test_mode are held by case analysis in both modes and need no entry.

[[timing.port]]
name = "sweep_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "node_*"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "quote_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "best_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "core_reset"
input_ns = [0.0, 0.65]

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
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 7.0]
