# expect: names no port
s/-max 680 \$core_outputs/-max 680 [get_ports {}]/
