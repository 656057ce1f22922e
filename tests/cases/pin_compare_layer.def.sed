# expect: pin result_valid is on M5, not M4
# level: book
/^    - result_valid + NET/,/FIXED/s/LAYER M4 /LAYER M5 /
