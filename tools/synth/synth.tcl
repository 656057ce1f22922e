set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $env(SYNTH_RC)

# a higher price on leaky twins holds down the share of SLVT cells; SYNTH_FIGURES adds
# figures of a level's own
set figures [list leak_price $env(SYNTH_LEAK_PRICE)]
if { [info exists env(SYNTH_FIGURES)] } {
    lappend figures {*}$env(SYNTH_FIGURES)
}
set_layout_estimate -figures $figures

# flops must have a scan twin, since scan flops are swapped in after the floorplan
set_dont_use $env(SYNTH_DONT_USE)

# sources
read_rtl -top $top {*}$env(SYNTH_READ_OPTIONS) $env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)

# registers keep their names and polarity for the equivalence check and the layout scripts
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# modules stay apart for the cell counts, and logic is still optimized across them
set_keep_hierarchy -all -across

# constraints
read_sdc -read_dir $env(SIGNOFF_HOME) $env(SYNTH_SDC)
# port budgets count from the clock at the registers, so the estimate of the tree must not shorten them
set_clock_latency 0 [all_clocks]

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 50 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types > $out/design_rules.rpt
report_self_check > $out/self_check.rpt
write_register_record -flat $out/registers.tsv

# netlists
write_netlist -flat -paths $out/$top.v
write_netlist $out/${top}_hier.v
