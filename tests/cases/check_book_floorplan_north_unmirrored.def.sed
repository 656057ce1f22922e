# expect: partition u_expiry3 in the north row is R0, not MX
/^    - u_expiry3 expiry + FIXED/s/ FS ;$/ N ;/
