source [file join [file dirname [info script]] flat_design.tcl]

set check [expr { $corner eq "slow" ? "setup" : "hold" }]
set delay [expr { $corner eq "slow" ? "max" : "min" }]
set path_count [expr { [info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 20 }]

# slack
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set violations [sta::endpoint_violation_count $delay]
if { abs($worst) > 1e6 } {
  puts "flat $corner $check: no constrained path was found"
  exit 1
}

# report
sta::with_output_to_variable endpoints {
  report_checks -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
}
sta::with_output_to_variable paths {
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
}
set summary [format "flat %s %s wns %.1f tns %.1f" $corner $check $worst $total]
if { $caveat ne "" } {
  append summary " ($caveat)"
}

set stream [open [file join $reports flat_${corner}_$check.rpt] w]
puts $stream $summary
puts $stream ""
puts $stream "design        $top, [llength $partitions] instances of $partition_cell"
puts $stream "corner        $corner, [llength $::env(FLAT_LIBS)] Liberty files"
puts $stream "parasitics    $partition_cell from [file tail $partition_spef], top $top_parasitics"
puts $stream "annotation    $unannotated drivers without parasitics, $partial partly annotated"
puts $stream "constraints   [file tail $::env(FLAT_SDC)], clocks propagated"
puts $stream "endpoints     $violations with negative $check slack"
puts $stream "spef          [llength $spef_messages] messages of the reader"
foreach message $spef_messages {
  puts $stream "  $message"
}
puts $stream ""
puts $stream $endpoints
puts $stream $paths
close $stream

puts $summary
set faults [list]
if { $worst < 0 } {
  lappend faults "negative slack at $violations endpoints"
}
if { [llength $spef_messages] } {
  lappend faults "[llength $spef_messages] messages from the SPEF reader"
}
foreach fault $faults {
  puts "flat $corner $check: $fault"
}
if { [llength $faults] } {
  puts "flat $corner $check: see [file join $reports flat_${corner}_$check.rpt]"
  exit 1
}
