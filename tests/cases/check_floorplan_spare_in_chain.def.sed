# expect: chain 0 meets spare spare_c05_flop0
/^    - spare_c05_flop0 /d
s/ ( spare_c05_flop0 SI )//
/^COMPONENTS /a\
    - spare_c05_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 64206 84510 ) N ;
s/^\(    - scan_in\[0\] ( PIN scan_in\[0\] )\) ( \(.*\) SI ) + USE SIGNAL ;$/\1 ( spare_c05_flop0 SI ) + USE SIGNAL ;\
    - spare_c05_flop0_scan ( spare_c05_flop0 QN ) ( \2 SI ) + USE SIGNAL ;/
