# expect: used spare spare_c15_nand0 input A is on no driven net
# level: book
s/ ( spare_c15_nand0 A )//
