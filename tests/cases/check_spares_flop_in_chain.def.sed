# expect: spare_c05_flop0 is in a scan chain
# level: expiry
s/ ( spare_c05_flop0 SI )//
/^    - scan_in\[0\] /s/ ( PIN scan_in\[0\] ) / ( PIN scan_in[0] ) ( spare_c05_flop0 SI ) /
