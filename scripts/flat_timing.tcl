source [file join [file dirname [info script]] flat_design.tcl]

set session "flat $mode $corner"
set path_count [expr { [info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 20 }]
set clocks [join [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }] ", "]
set faults [list]

# parasitics
if { $unannotated || $partial } {
  lappend faults "$session: $unannotated drivers without parasitics, $partial partly annotated"
}
if { [llength $spef_messages] } {
  lappend faults "$session: [llength $spef_messages] messages from the SPEF reader"
}

# scan chains
# every chain leaves one partition by scan_out and enters the next by scan_in with no register
# in the top, so these hops are listed on their own and in shift mode every one must be timed
set scan_inputs [get_pins -quiet [lmap instance $partitions { format %s/scan_in* $instance }]]
if { [llength $scan_inputs] == 0 } {
  lappend faults "$session: no scan inputs found on the partitions"
}

foreach {check delay} {setup max hold min} {
  set report [file join $reports flat_${mode}_${corner}_$check.rpt]
  file delete $report

  # slack
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set violations [sta::endpoint_violation_count $delay]
  if { abs($worst) > 1e6 } {
    lappend faults "$session $check: no constrained path was found"
    continue
  }

  # scan hops
  set scan_count 0
  set scan_worst ""
  if { [llength $scan_inputs] } {
    set scan_ends [find_timing_paths -path_delay $delay -through $scan_inputs \
      -group_path_count [llength $scan_inputs] -endpoint_path_count 1 -sort_by_slack]
    set scan_count [llength $scan_ends]
    if { $scan_count } {
      set scan_worst [tcl::mathfunc::min {*}[lmap path_end $scan_ends { get_property $path_end slack }]]
    }
    if { $mode eq "shift" && $scan_count < [llength $scan_inputs] } {
      lappend faults "$session $check: only $scan_count of [llength $scan_inputs] partition scan inputs reach a timed endpoint"
    }
  }

  # report
  sta::with_output_to_variable endpoints {
    report_checks -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  }
  sta::with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }
  set scan_endpoints ""
  set scan_paths ""
  if { $scan_count } {
    sta::with_output_to_variable scan_endpoints {
      report_checks -path_delay $delay -through $scan_inputs -group_path_count $scan_count -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 1
    }
    sta::with_output_to_variable scan_paths {
      report_checks -path_delay $delay -through $scan_inputs -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
  }

  set summary [format "flat %s %s %s wns %.1f tns %.1f" $mode $corner $check $worst $total]
  if { $caveat ne "" } {
    append summary " ($caveat)"
  }
  set scan_line "$scan_count of [llength $scan_inputs] partition scan inputs reach a timed endpoint"
  if { $scan_worst ne "" } {
    append scan_line [format ", worst slack %.1f" $scan_worst]
  }

  set stream [open $report w]
  puts $stream $summary
  puts $stream ""
  puts $stream "design        $top, [llength $partitions] instances of $partition_cell"
  puts $stream "mode          $mode, $clocks"
  puts $stream "corner        $corner, [llength $::env(FLAT_LIBS)] Liberty files"
  puts $stream "parasitics    $partition_cell from [file tail $partition_spef], top $top_parasitics"
  puts $stream "annotation    $unannotated drivers without parasitics, $partial partly annotated, $unloaded more drive no load"
  foreach name [lrange [concat $unannotated_drivers $partial_drivers] 0 19] {
    puts $stream "  $name"
  }
  puts $stream "constraints   [file tail $::env(FLAT_SDC)], clocks propagated"
  puts $stream "endpoints     $violations with negative $check slack"
  puts $stream "scan hops     $scan_line"
  puts $stream "spef          [llength $spef_messages] messages of the reader"
  foreach message $spef_messages {
    puts $stream "  $message"
  }
  puts $stream ""
  puts $stream $endpoints
  puts $stream $paths
  puts $stream "scan chain hops into the partitions"
  puts $stream ""
  puts $stream $scan_endpoints
  puts $stream $scan_paths
  close $stream

  puts $summary
  if { $worst < 0 } {
    lappend faults "$session $check: negative slack at $violations endpoints"
  }
}

# verdict
foreach fault $faults {
  puts $fault
}
if { [llength $faults] } {
  puts "$session: refused, see [file join $reports flat_${mode}_${corner}_*.rpt]"
  exit 1
}
