# expect: flat shift slow setup: negative slack
# session: shift slow
/if {\$mode eq "shift"} {/,/} else {/s/create_clock -name core_clk -period 10000/create_clock -name core_clk -period 900/
