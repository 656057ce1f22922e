# expect: standard cells stand in a channel
0,/+ PLACED ( [0-9]* [0-9]* )/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 184048 54000 )/
