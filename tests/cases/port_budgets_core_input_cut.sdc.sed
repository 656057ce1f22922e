# expect: input core_clk 100 ps
s/-max \$core_input \$core_inputs/-max 100 $core_inputs/
