# expect: core_clk has a period of 900 ps
s/-period 940/-period 900/
