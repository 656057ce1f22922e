# expect: register u_ring_node.out_valid$_SDFF_PP0_ is out of reach
# level: expiry
/^    - u_ring_node\.out_valid\$_SDFF_PP0_ /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1200000 900000 )/
