# expect: pin core_clk at x 300.000 um is outside the middle channel
/^    - core_clk + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 300000 /
