# expect: pin tick_valid is on the east edge, not the west
# level: book
/^    - tick_valid + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 662856 /
