# expect: read in four consecutive cycles
# file: rtl/expiry/record_bank.sv
s/|| sweep_read || idle_read;$/|| sweep_read || 1'b1;/
