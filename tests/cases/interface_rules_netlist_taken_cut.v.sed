# expect: best_valid is still high two cycles after best_taken
# netlist: expiry
s/(\.A(best_taken),$/(.A(1'b0),/
