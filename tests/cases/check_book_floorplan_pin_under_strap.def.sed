# expect: pin scan_in[6] on M5 at x 39.570 um is within 0.1 um of the VSS strap
/^    - scan_in\[6\] + NET/,/FIXED/s/FIXED ( [0-9]* /FIXED ( 39570 /
