# expect: input ring_clk 100 ps
# run: func fast
s/-min 0 \$ring_inputs/-min 100 $ring_inputs/
