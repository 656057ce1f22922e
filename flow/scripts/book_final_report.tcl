# the platform gives the top straps no resistance, which stops the drop analysis, so they
# take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

source [file join [file dirname [info script]] net_names.tcl]
