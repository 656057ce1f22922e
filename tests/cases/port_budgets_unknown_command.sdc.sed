# expect: no stand-in for set_data_check
$a\
set_data_check -from [get_ports ring_in_valid] -to [get_ports ring_in_data] -setup 20
