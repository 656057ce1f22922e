# expect: pins of group core_reset reach past those of group best_valid
/^    - sweep_ready + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 1500 /
