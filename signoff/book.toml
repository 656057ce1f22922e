include = ["signoff/book.limits.toml", "signoff/book_common.toml", "signoff/book_tick_flags.toml", "signoff/book_1064_common.toml"]
design = "design.json"

[files]
synth = "build/book/synth/book.v"
def = "build/book/flow/results/asap7/book/base/6_final.def"
gds = "build/book/flow/results/asap7/book/base/6_final.gds"
