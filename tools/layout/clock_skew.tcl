# laypnr's tree builder times a register clock pin with a latency of its own as ideal, unless
# -latency_as_skew has it build that latency as skew and take it off the pin
append ::env(CTS_ARGS) " -latency_as_skew"
puts "clock tree: [set ::env(CTS_ARGS)]"
