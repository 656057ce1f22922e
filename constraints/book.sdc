# the sign-off run sets SIGNOFF_MODE for each of its modes; synthesis and layout take func
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "book.sdc: unknown mode $mode"
}

# speed grade: the core period and the delays that the neighbours leave at each interface
set speed_grade 1064
if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
}
switch -- $speed_grade {
    1064 {
        set core_period 940
        set tick_delay 420
        set quote_delay 380
        set result_delay 470
    }
    1150 {
        set core_period 870
        set tick_delay 390
        set quote_delay 355
        set result_delay 435
    }
    default {
        error "book.sdc: unknown speed grade $speed_grade"
    }
}

# clocks
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name ring_clk -period 4000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# modes
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# scan shifts only in shift mode
set_case_analysis $test_level [get_ports scan_en]
# clock gates are forced open only in shift mode
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# tick interface
set_input_delay {*}$core -max $tick_delay [get_ports {tick_valid tick_data}]
set_input_delay {*}$core -min 0 [get_ports {tick_valid tick_data}]
set_output_delay {*}$core -max $tick_delay [get_ports tick_ready]
set_output_delay {*}$core -min 0 [get_ports tick_ready]

# quote interface
set_input_delay {*}$core -max $quote_delay [get_ports {quote_valid quote_data}]
set_input_delay {*}$core -min 0 [get_ports {quote_valid quote_data}]
set_output_delay {*}$core -max $quote_delay [get_ports quote_ready]
set_output_delay {*}$core -min 0 [get_ports quote_ready]

# result interface
set_output_delay {*}$core -max $result_delay [get_ports {result_valid result_data}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data}]
set_input_delay {*}$core -max $result_delay [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# ring interface
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data}]

# test interface
# scan_en and test_mode are held by case analysis in both modes
set_input_delay {*}$core -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan chains
# chains 0 to 7 shift on core_clk and chain 8 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 4000 $core_scan_inputs
    set_input_delay {*}$ring -max 4000 [get_ports {scan_in[8]}]
    set_output_delay {*}$core -max 4000 $core_scan_outputs
    set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
} else {
    set_input_delay {*}$core -max 400 $core_scan_inputs
    set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
    set_output_delay {*}$core -max 400 $core_scan_outputs
    set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# both resets are asynchronous and reach only the first stage of their own synchronizer, which the bound keeps close to the pin
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings
# ring and core registers meet only through the request and acknowledge handshake. Its address and data are held
# until the far side has seen the synchronized strobe, so one core period bounds every path between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the core's read data, acknowledge and reset reach ring registers only through the same handshake or a synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no edge of one holds data for the other
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# likewise from core to ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
