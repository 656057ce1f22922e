# expect: pin result_valid is on the west edge, not the east
/^    - result_valid + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 96 /
