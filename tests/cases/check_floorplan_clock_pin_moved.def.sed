# expect: pin core_clk is
/^    - core_clk + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 2004 /
