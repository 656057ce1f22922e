# expect: 1 of 9 chains not found
/^ SDFH[^ ]* \\lanes\[0\]\.u_pricing_lane\.buy_edge\[0\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
