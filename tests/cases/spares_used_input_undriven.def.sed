# expect: used spare spare_c04_inv0 input A is on no driven net
# level: book
/^    - u_tick_ingress\.eco_flag_port /s/ ( spare_c04_buf0 Y )//
