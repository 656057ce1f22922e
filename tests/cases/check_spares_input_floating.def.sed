# expect: spare_c03_nand0 input A is not tied
# level: expiry
s/ ( spare_c03_nand0 A )//
