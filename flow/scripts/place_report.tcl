# legal placement and constrained endpoints after repair
if { [catch { check_placement -verbose } violations] || ($violations != "" && $violations != 0) } {
  error "placement is not legal: $violations"
}
if { ![check_setup -verbose] } {
  error "check_setup found faults after placement"
}

source [file join [file dirname [info script]] timing_report.tcl]
report_placed_timing 3_5_place_dp
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
