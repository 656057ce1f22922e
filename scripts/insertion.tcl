source [file join [file dirname [info script]] flat_design.tcl]

set clock [setting INSERTION_CLOCK]
set insertion_limit [setting INSERTION_LIMIT_PS]
set skew_limit [setting SKEW_LIMIT_PS]
set listed [expr { [info exists ::env(INSERTION_PINS)] ? $::env(INSERTION_PINS) : 20 }]

# sinks
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
  dict set sinks [get_full_name $pin] $pin
}
set memory_cell fakeram_256x128
set memories [get_cells -quiet -hierarchical -filter "ref_name == $memory_cell" *]
foreach pin [get_pins -quiet -of_objects $memories -filter "name == clk"] {
  dict set sinks [get_full_name $pin] $pin
}
if { [dict size $sinks] == 0 || [llength $memories] == 0 } {
  puts "insertion $corner: found [dict size $sinks] $clock sinks and [llength $memories] memories"
  exit 1
}

# arrivals
# each arrival is the late one of the rising edge, derates included, less the edge's own time
set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
set head [format {^\(%s \^\) r ([-0-9.]+):([-0-9.]+) } $clock]
set arrivals [dict create]
set unclocked [list]
dict for {name pin} $sinks {
  sta::with_output_to_variable text { report_arrival -digits 3 $pin }
  if { [regexp -line $head $text -> early late] } {
    dict set arrivals $name [expr { $late - $edge }]
  } else {
    lappend unclocked $name
  }
}

# partition entries
# the arrival at the first cells inside each partition splits the insertion into the top's
# share and the partition's own
set entries [dict create]
foreach instance $partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock] -filter "direction == input"]
  set times [list]
  foreach pin $loads {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if { [regexp -line $head $text -> early late] } {
      lappend times [expr { $late - $edge }]
    }
  }
  if { [llength $times] } {
    dict set entries $instance [tcl::mathfunc::min {*}$times]
  }
}

# levels
set levels [dict create top {}]
foreach instance $partitions {
  dict set levels $instance {}
}
set memory_pins [list]
dict for {name time} $arrivals {
  set level top
  foreach instance $partitions {
    if { [string first "$instance/" $name] == 0 } {
      set level $instance
      break
    }
  }
  dict lappend levels $level $time
  if { [get_property [get_property [dict get $sinks $name] instance] ref_name] eq $memory_cell } {
    lappend memory_pins [list $name $time]
  }
}

set ranked [lsort -real -stride 2 -index 1 $arrivals]
set latest [lindex $ranked end]
set earliest [lindex $ranked 1]
set skew [expr { $latest - $earliest }]
set summary [format "insertion %s %s max %.1f min %.1f skew %.1f at %d pins" \
  $corner $clock $latest $earliest $skew [dict size $arrivals]]
if { $corner eq "slow" } {
  append summary [format " (limits %s and %s)" $insertion_limit $skew_limit]
} else {
  append summary " (for information)"
}
if { $caveat ne "" } {
  append summary " ($caveat)"
}

# report
set report [file join $reports insertion_$corner.rpt]
set stream [open $report w]
puts $stream $summary
puts $stream ""
puts $stream "late arrival of the rising edge of $clock from its port, in ps, derates included"
puts $stream "sinks: registers on the rising edge of $clock and the clock pins of $memory_cell"
puts $stream "top parasitics: $top_parasitics"
puts $stream "messages from the SPEF reader: [llength $spef_messages]"
foreach message $spef_messages {
  puts $stream "  $message"
}
puts $stream ""
puts $stream [format "%-12s %7s %9s %9s %9s %9s %9s %9s" level pins min mean max spread entry inside]
dict for {level times} $levels {
  if { [llength $times] == 0 } {
    puts $stream [format "%-12s %7d" $level 0]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set line [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $level [llength $times] $low $mean $high [expr { $high - $low }]]
  if { [dict exists $entries $level] } {
    set entry [dict get $entries $level]
    append line [format " %9.1f %9.1f" $entry [expr { $high - $entry }]]
  }
  puts $stream $line
}
puts $stream ""
puts $stream "entry: arrival at the first cells inside the partition; inside: its latest sink less the entry"
puts $stream ""
puts $stream "memory clock pins"
foreach pin [lsort -real -decreasing -index 1 $memory_pins] {
  puts $stream [format "  %9.1f  %s" [lindex $pin 1] [lindex $pin 0]]
}
puts $stream ""
puts $stream "latest pins"
foreach {time name} [lrange [lreverse $ranked] 0 [expr { 2 * $listed - 1 }]] {
  puts $stream [format "  %9.1f  %s" $time $name]
}
puts $stream ""
puts $stream "earliest pins"
foreach {name time} [lrange $ranked 0 [expr { 2 * $listed - 1 }]] {
  puts $stream [format "  %9.1f  %s" $time $name]
}
if { [llength $unclocked] } {
  puts $stream ""
  puts $stream "sinks without an arrival of $clock"
  foreach name $unclocked {
    puts $stream "  $name"
  }
}
close $stream

# limits
puts $summary
set faults [list]
if { [llength $spef_messages] } {
  lappend faults "[llength $spef_messages] messages from the SPEF reader"
}
if { [llength $unclocked] } {
  lappend faults "[llength $unclocked] sinks have no arrival of $clock, first [lindex $unclocked 0]"
}
if { $corner eq "slow" && $latest > $insertion_limit } {
  lappend faults [format "insertion %.1f ps over the limit of %s ps at %s" $latest $insertion_limit [lindex $ranked end-1]]
}
if { $corner eq "slow" && $skew > $skew_limit } {
  lappend faults [format "skew %.1f ps over the limit of %s ps" $skew $skew_limit]
}
foreach fault $faults {
  puts "insertion $corner: $fault"
}
if { [llength $faults] } {
  puts "insertion $corner: see $report"
  exit 1
}
