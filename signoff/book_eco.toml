include = ["signoff/book_eco.limits.toml", "signoff/book_common.toml"]
design = "designs/book_eco.json"

[files]
synth = "build/eco/synth/book.v"
def = "build/book/flow/results/asap7/book/eco/6_final.def"
gds = "build/book/flow/results/asap7/book/eco/6_final.gds"

# release 1.0's routed top is the start; only the cells of the change may differ
[frozen]
start = "build/book/flow/results/asap7/book/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_surface_interp.halt*"]
reason = "the eight HALT flops are new sinks of the core clock tree, hung on existing leaf nets"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "nets_rerouted"
max = 1200
