# expect: pin best_buy[0] moved by (0.144, 0.000) um
# level: expiry
/^    - best_buy\[0\] + NET/,/FIXED/s/FIXED ( 66012 /FIXED ( 66156 /
