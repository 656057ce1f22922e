# one corner per session, because with several corners loaded every model takes the slow
# corner's clock-to-output
# VIEWS_NAME is the block, the partition unless it says otherwise
set name [expr { [info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "expiry" }]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# the driving cells would be counted into every arc of the model, the clock's included, so
# the constraints go in without them
set source [open $::env(VIEWS_SDC) r]
set lines [split [read $source] \n]
close $source
set sdc $::env(VIEWS_WORK)/${name}_$::env(VIEWS_CORNER).sdc
set target [open $sdc w]
set dropped 0
foreach line $lines {
  if { [string match set_driving_cell* [string trimleft $line]] } {
    incr dropped
  } else {
    puts $target $line
  }
}
close $target
if { $dropped == 0 } {
  error "no set_driving_cell in $::env(VIEWS_SDC), so the filter no longer matches its form"
}
read_sdc $sdc
if { [llength [all_clocks]] != 2 } {
  error "the constraints define [llength [all_clocks]] clocks, not core_clk and ring_clk"
}

# a routed database brings its extracted parasitics and its built clock tree
source $::env(VIEWS_RC)
if { [info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) != "" } {
  read_spef $::env(VIEWS_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

if { $::env(VIEWS_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$::env(VIEWS_CORNER) -cell_name $name \
  $::env(VIEWS_DIR)/${name}_$::env(VIEWS_CORNER).lib
