# constraints that match nothing
with_output_to_variable messages {
  read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
}
set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
if { [llength $warnings] > 0 } {
  puts [join $warnings \n]
  error "constraints that do not apply to the netlist: [llength $warnings]"
}

# unclocked registers and unconstrained endpoints
if { ![check_setup -verbose] } {
  error "check_setup found faults in the constraints"
}
