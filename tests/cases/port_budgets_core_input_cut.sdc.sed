# expect: input core_clk 100 ps
s/-max 650 \$core_inputs/-max 100 $core_inputs/
