# expect: cluster c07 lacks nand1
# level: expiry
s/^\(    - \)spare_c07_nand1 /\1unused_c07_nand1 /
s/ ( spare_c07_nand1 [A-Z0-9]* )//g
