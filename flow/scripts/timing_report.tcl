# slack at a placed stage, with the worst paths by start, end and depth of logic
proc report_placed_timing { stage } {
  estimate_parasitics -placement
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set file $::env(REPORTS_DIR)/${stage}_timing.rpt
  set report [open $file w]
  puts $report [format "wns_ps %.1f" $wns]
  puts $report [format "tns_ps %.1f" $tns]
  puts $report [format "%-9s %-7s %-40s %s" slack_ps cells startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set cells 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![get_property $pin is_port] && [get_property $pin direction] == "output" } {
        incr cells
      }
    }
    puts $report [format "%-9.1f %-7d %-40s %s" [get_property $path slack] $cells \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
  puts [format "timing at %s: wns %.1f ps, tns %.1f ps (%s)" $stage $wns $tns $file]
}
