# expect: no placement blockage covers channel 1 of the south row
/^BLOCKAGES/{n;/PLACEMENT RECT/d}
