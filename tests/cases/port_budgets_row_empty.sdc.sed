# expect: names no port
s/-max \$core_output \$core_outputs/-max $core_output [get_ports {}]/
