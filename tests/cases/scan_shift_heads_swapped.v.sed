# expect: 2 of 9 chains not found
s/(scan_in\[2\])/(scan_in[@6])/
s/(scan_in\[6\])/(scan_in[2])/
s/(scan_in\[@6\])/(scan_in[6])/
