# expect: port 'tick_strobe' not found
# session: func fast
/^set_input_delay .* -min 0 \[get_ports {tick_valid tick_data}\]$/a set_input_delay {*}$core -min 0 [get_ports tick_strobe]
