# expect: tie net spare_c16_low0 of c16 carries used spare spare_c15_nand0 B
# level: book
/^    - u_tick_ingress\.eco_flag_n /s/ ( spare_c15_nand0 B )//
/^    - spare_c16_low0 /s/ ( spare_c16_tie0 L )/& ( spare_c15_nand0 B )/
