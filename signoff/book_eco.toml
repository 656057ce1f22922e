include = ["signoff/book_eco.limits.toml", "signoff/book_common.toml", "signoff/book_tick_flags.toml", "signoff/book_1064_common.toml"]
design = "designs/book_eco.json"

[files]
synth = "build/eco/synth/book.v"
def = "build/book/flow/results/asap7/book/eco/6_final.def"
gds = "build/book/flow/results/asap7/book/eco/6_final.gds"

# release 1.0's routed top is the start; only the cells of the change may differ
[frozen]
start = "build/book/flow/results/asap7/book/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the list is written by make book-eco-except from the change's report of removed cells
except = [
  "u_surface_interp.halt*",
  "hold11361",
  "rebuffer5998",
  "rebuffer5999",
  "rebuffer6002",
  "rebuffer6003",
  "rebuffer6017",
  "rebuffer6030",
  "rebuffer6031",
  "rebuffer6033",
  "rebuffer6041",
  "rebuffer6049",
  "rebuffer6065",
  "rebuffer6095",
  "rebuffer6099",
  "rebuffer6100",
  "rebuffer6111",
  "rebuffer6114",
  "rebuffer6398",
  "u_merge_chain._09208_",
  "u_merge_chain._09235_",
  "u_merge_chain._09262_",
  "u_merge_chain._09289_",
  "u_merge_chain._09316_",
  "u_merge_chain._09343_",
  "u_merge_chain._09370_",
  "u_merge_chain._09397_",
  "u_merge_chain._09424_",
  "u_merge_chain._09451_",
  "u_merge_chain._09478_",
  "u_merge_chain._09505_",
  "u_merge_chain._09532_",
  "u_merge_chain._09559_",
  "u_merge_chain._09586_",
  "u_merge_chain._09613_",
  "u_merge_chain._09640_",
  "u_merge_chain._09667_",
  "u_merge_chain._09695_",
  "u_merge_chain._09722_",
  "u_merge_chain._09749_",
  "u_merge_chain._09776_",
  "u_merge_chain._09803_",
  "u_merge_chain._09830_",
  "u_merge_chain._09857_",
  "u_merge_chain._09884_",
  "u_merge_chain._09911_",
  "u_merge_chain._09938_",
  "u_merge_chain._09965_",
  "u_merge_chain._09992_",
  "u_merge_chain._10019_",
  "u_merge_chain._10046_",
  "u_merge_chain._10074_",
  "u_merge_chain._10101_",
  "u_merge_chain._10124_",
  "u_merge_chain._10128_",
  "u_merge_chain._10155_",
  "u_merge_chain._10182_",
  "u_merge_chain._10209_",
  "u_merge_chain._10236_",
  "u_merge_chain._10263_",
  "u_merge_chain._10290_",
  "u_merge_chain._10317_",
  "u_merge_chain._10344_",
  "u_merge_chain._10371_",
  "u_merge_chain._10398_",
  "u_merge_chain._10425_",
  "u_merge_chain._10452_",
  "u_merge_chain._10479_",
  "u_merge_chain._10493_",
  "u_merge_chain._10507_",
  "u_merge_chain._10534_",
  "u_merge_chain._10561_",
  "u_merge_chain._10588_",
  "u_merge_chain._10615_",
  "u_merge_chain._10642_",
  "u_merge_chain._10669_",
  "u_merge_chain._10696_",
  "u_merge_chain._10723_",
  "u_merge_chain._10750_",
  "u_merge_chain._10777_",
  "u_merge_chain._10804_",
  "u_merge_chain._10831_",
  "u_merge_chain._10858_",
  "u_merge_chain._10885_",
  "u_merge_chain._10912_",
  "u_ring_core_port._152_",
  "u_ring_core_port._156_",
  "u_ring_core_port._157_",
  "u_ring_core_port._158_",
  "u_ring_core_port._159_",
  "u_ring_core_port._161_",
  "u_ring_core_port._163_",
  "u_ring_core_port._164_",
  "u_ring_core_port._165_",
  "u_ring_core_port._166_",
  "u_ring_core_port._167_",
  "u_ring_core_port._168_",
  "u_ring_core_port._169_",
  "u_ring_core_port._170_",
  "u_ring_core_port._171_",
  "u_ring_core_port._172_",
  "u_ring_core_port._173_",
  "u_ring_core_port._174_",
  "u_ring_core_port._175_",
  "u_ring_core_port._176_",
  "u_ring_core_port._177_",
  "u_ring_core_port._178_",
  "u_ring_core_port._179_",
  "u_ring_core_port._180_",
  "u_ring_core_port._181_",
  "u_ring_core_port._182_",
  "u_ring_core_port._183_",
  "u_ring_core_port._184_",
  "u_ring_core_port._185_",
  "u_ring_core_port._186_",
]
reason = "the eight HALT flops are new sinks of the core clock tree, hung on an existing leaf net, and the cells listed after them are removed because the change left them with no load: the AND gates of bit 16 of each captured edge, the buffers of the column reset enables and the old read mux of the core's return data"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "nets_rerouted"
max = 1600
