source [file join [file dirname [info script]] flat_design.tcl]

# classes of the design's paths, the first match of endpoint or startpoint naming the class; a
# crossing is a path between the two clocks, or from an asynchronous reset
set classes {
  reset_input      {start {*_rst_n}}
  ring_hop         {clock ring_clk}
  weight_to_vega   {end {*vega_high*} {*vega_low*}}
  sorter_loop      {end {*u_edge_sorter.*entry*}}
  sorter_order     {end {*u_edge_sorter.*}}
  sram_read        {start {*u_sram.u_macro*}}
  lane_other       {end {*u_pricing_lane.*}}
  spine_to_pin     {into {u_expiry*}}
  partition_other  {end {u_expiry*}}
  pin_to_top       {out {u_expiry*}}
  tick_ingress     {start {tick_*}}
  quote_ingress    {start {quote_*}}
  result_egress    {end {result_*}}
  result_ready     {start {result_ready}}
  interpolator     {end {*u_surface_interp.*}}
  list_capture     {end {*u_merge_chain.held_*}}
  merge_chain      {end {*u_merge_chain.*}}
  top_other        {end {*}}
}

proc path_class { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock [get_name [get_property $path_end endpoint_clock]]
  set start_clock [get_property $path_end startpoint_clock]
  if { $start_clock ne "" && [get_name $start_clock] ne $clock } {
    return crossing
  }
  foreach {name rule} $::classes {
    set kind [lindex $rule 0]
    foreach pattern [lrange $rule 1 end] {
      if { ($kind eq "clock" && $clock eq $pattern)
        || ($kind eq "end" && [string match $pattern $end])
        || ($kind eq "start" && [string match $pattern $start])
        || ($kind eq "into" && [string match $pattern $end] && ![string match $pattern $start])
        || ($kind eq "out" && [string match $pattern $start] && ![string match $pattern $end]) } {
        return $name
      }
    }
  }
  return unclassed
}

# one path to each endpoint, every endpoint
set delay [expr { [info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max" }]
set path_ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set worst [dict create]
set count [dict create]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if { $slack eq "INF" || abs($slack) > 1e6 } {
    continue
  }
  set class [path_class $path_end]
  dict incr count $class
  if { ![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0] } {
    dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}

set report [file join $reports path_classes_${mode}_${corner}_$delay.rpt]
set stream [open $report w]
puts $stream [format "%-16s %9s %7s  %s" class slack_ps ends "worst path"]
foreach {name rule} [concat {crossing {}} $classes {unclassed {}}] {
  if { [dict exists $worst $name] } {
    lassign [dict get $worst $name] slack start end
    puts $stream [format "%-16s %9.1f %7d  %s -> %s" $name $slack [dict get $count $name] $start $end]
  }
}
close $stream
puts "classes $mode $corner $delay: [llength $path_ends] endpoints, written to $report"
