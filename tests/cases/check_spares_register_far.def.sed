# expect: register u_merge_chain.g_column\[2\].u_column.sell\[32\]$_SDFF_PP0_ is out of reach
# level: book
/^    - u_merge_chain\.g_column\\\[2\\\]\.u_column\.sell\\\[32\\\]\$_SDFF_PP0_ /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1200000 900000 )/
