# expect: read in four consecutive cycles
# netlist: expiry
/^ *fakeram_256x128 \\lanes\[1\]\.u_record_bank\.u_sram\.u_macro /,/;$/s/\.ce_in([^)]*)/.ce_in(1'b1)/
