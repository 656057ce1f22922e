# expect: core_clk has a period of 900 ps
s/set core_period 940/set core_period 900/
