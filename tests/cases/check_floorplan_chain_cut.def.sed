# expect: chain 8 breaks or forks
s/ ( PIN scan_out\[8\] )//
s/^\(    - scan_out\[8\] + NET \)[^ ]*/\1scan_out_cut/
