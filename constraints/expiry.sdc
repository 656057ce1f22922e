# the sign-off run sets SIGNOFF_MODE for each of its modes; synthesis and layout take func
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "expiry.sdc: unknown mode $mode"
}

# speed grade: the core period and the partition's core port budgets at it. At 870 ps every output
# also holds its value for 15 ps after the mean clock arrival at the registers, which its register's
# clock-to-output covers, so that the top may clock its capture registers that much later
set speed_grade 1064
if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
}
switch -- $speed_grade {
    1064 {
        set core_period 940
        set core_input 650
        set core_output 680
        set output_hold 0
    }
    1150 {
        set core_period 870
        set core_input 580
        set core_output 610
        set output_hold 15
    }
    default {
        error "expiry.sdc: unknown speed grade $speed_grade"
    }
}
set output_min [expr {-$output_hold}]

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

# the memory macro has a typical view only, so it takes twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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

# core inputs
# every input is registered at its pin, so all but 290 ps of each cycle go to the spine register and wire in the top
set core_inputs [get_ports {core_reset sweep_start sweep_move sweep_square node_load node_vector quote_valid quote_data best_taken}]
set_input_delay {*}$core -max $core_input $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# core outputs
# every output leaves a register, so all but 260 ps of each cycle go to the wire and the merge or credit logic in the top
set core_outputs [get_ports {sweep_ready quote_credit best_valid best_buy best_sell}]
set_output_delay {*}$core -max $core_output $core_outputs
set_output_delay {*}$core -min $output_min $core_outputs

# ring interface
# a frame passes from one node's register straight to the next node, so 1.5 ns of the ring cycle are left for that wire.
# In shift mode the ring takes the scan chains' budgets, which leave 3 ns of the 10 ns cycle for it.
set ring_inputs [get_ports {ring_reset ring_in_valid ring_in_data}]
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
if {$mode eq "shift"} {
    set_input_delay {*}$ring -max 6000 $ring_inputs
    set_output_delay {*}$ring -max 7000 $ring_outputs
} else {
    set_input_delay {*}$ring -max 2500 $ring_inputs
    set_output_delay {*}$ring -max 3000 $ring_outputs
}
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -min $output_min $ring_outputs

# test interface
# scan_en and test_mode are held by case analysis in both modes
set_input_delay {*}$core -max $core_input [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan chains
# chains 0 to 7 shift on core_clk and chain 8 on ring_clk. Each chain leaves time for the wire from one
# partition's scan_out to the next one's scan_in: 390 ps of a 940 ps core cycle (320 ps of 870 ps), 1.5 ns
# of a ring cycle and 3 ns in shift mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 6000 $core_scan_inputs
    set_input_delay {*}$ring -max 6000 [get_ports {scan_in[8]}]
    set_output_delay {*}$core -max 7000 $core_scan_outputs
    set_output_delay {*}$ring -max 7000 [get_ports {scan_out[8]}]
} else {
    set_input_delay {*}$core -max $core_input $core_scan_inputs
    set_input_delay {*}$ring -max 2500 [get_ports {scan_in[8]}]
    set_output_delay {*}$core -max $core_output $core_scan_outputs
    set_output_delay {*}$ring -max 3000 [get_ports {scan_out[8]}]
}
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -min $output_min $core_scan_outputs
set_output_delay {*}$ring -min $output_min [get_ports {scan_out[8]}]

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
