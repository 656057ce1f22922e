# legal placement and constrained endpoints after repair, as place_report.tcl has them, but with
# the spare flops' clock pins excused from the unclocked registers: each is held low by its own
# cluster's tie cell, and a flop is excused only by its name and that tie together
if { [catch { check_placement -verbose } violations] || ($violations != "" && $violations != 0) } {
  error "placement is not legal: $violations"
}
if { ![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks] } {
  error "check_setup found faults after placement"
}

with_output_to_variable unclocked { check_setup -verbose -no_clock }
set block [ord::get_db_block]
set excused 0
foreach line [split $unclocked \n] {
  if { [regexp {^Warning: There are} $line] || [string trim $line] == "" } {
    continue
  }
  set pin [string trim $line]
  if { ![regexp {^(spare_c[0-9]+)_flop[0-9]+/CLK$} $pin -> cluster] } {
    error "unclocked register pin $pin"
  }
  set inst [$block findInst [lindex [split $pin /] 0]]
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" || ![string match ${cluster}_low* [$net getName]] } {
    error "unclocked register pin $pin is not on its cluster's tie"
  }
  incr excused
}
puts "spare flop clock pins held low by their ties: $excused"

source [file join [file dirname [info script]] timing_report.tcl]
report_placed_timing 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
