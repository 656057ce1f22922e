source [file join [file dirname [info script]] flat_design.tcl]

set label "budgets $mode $corner"
set side [expr { $corner eq "slow" ? "max" : "min" }]
set budget_file [lindex [readable [list [setting BUDGET_SDC]]] 0]
set faults [list]

# partition budgets
# the partition's own constraints are run with stand-ins for every command that touches the
# design, so that a changed budget there changes this check
set reader [interp create]
$reader eval [list set ::env(SIGNOFF_MODE) $mode]
$reader eval {
  set ::ports {}
  set ::delays {}
  set ::held {}
  set ::periods {}

  rename source ::budget_source
  proc source {args} {}
  proc unknown {args} { error "no stand-in for [lindex $args 0]" }

  proc names {arguments} {
    concat {*}[lsearch -all -inline -not -glob $arguments -*]
  }
  proc get_ports {args} {
    set found [names $args]
    lappend ::ports {*}$found
    return $found
  }
  proc get_clocks {args} { names $args }
  foreach command {get_lib_cells get_cells get_pins get_nets all_inputs all_outputs all_clocks all_registers} {
    proc $command {args} { return {} }
  }
  foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_clock_groups
      set_propagated_clock set_timing_derate set_driving_cell set_input_transition set_load
      set_max_delay set_min_delay set_false_path set_multicycle_path set_max_fanout
      set_max_transition set_max_capacitance set_disable_timing group_path set_units} {
    proc $command {args} {}
  }
  proc at_mean_arrival {clock} { list -clock $clock }

  proc create_clock {args} {
    set name [lindex $args [expr { [lsearch -exact $args -name] + 1 }]]
    set period [lindex $args [expr { [lsearch -exact $args -period] + 1 }]]
    dict set ::periods $name $period
  }
  proc set_case_analysis {value ports} {
    lappend ::held {*}$ports
  }

  proc line {} {
    set frame [info frame -3]
    expr { [dict exists $frame line] ? [dict get $frame line] : "?" }
  }
  proc delay {direction arguments} {
    set clock ""
    set sides {}
    set add 0
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr index]] }
        -max - -min { lappend sides [string range $word 1 end] }
        -add_delay { set add 1 }
        -reference_pin { incr index }
        -network_latency_included - -source_latency_included {}
        default {
          if { [string match -* $word] && ![string is double -strict $word] } {
            error "set_${direction}_delay $word is not handled"
          }
          lappend values $word
        }
      }
    }
    if { [llength $values] != 2 || $clock eq "" } {
      error "set_${direction}_delay $arguments: expected -clock, a delay and ports"
    }
    if { ![llength $sides] } {
      set sides {max min}
    }
    foreach side $sides {
      lappend ::delays [list $direction $side $clock {*}$values [line] $add]
    }
  }
  proc set_input_delay {args} { delay input $args }
  proc set_output_delay {args} { delay output $args }
}
if { [catch { $reader eval [list ::budget_source $budget_file] } message] } {
  puts "$label: $budget_file: $message"
  exit 1
}
set sdc_ports [lsort -unique [$reader eval { set ::ports }]]
set sdc_delays [$reader eval { set ::delays }]
set held [lsort -unique [$reader eval { set ::held }]]
set sdc_periods [$reader eval { set ::periods }]
interp delete $reader

# budget rows
# each delay command of this side makes a row, and a later command without -add_delay takes
# the port over from an earlier one
set assigned [dict create]
set rows [dict create]
set row_count 0
foreach entry $sdc_delays {
  lassign $entry direction entry_side clock budget ports line add
  if { $entry_side ne $side } {
    continue
  }
  set row [incr row_count]
  dict set rows $row [dict create direction $direction clock $clock budget $budget line $line ports $ports]
  if { ![llength $ports] } {
    lappend faults "the $side $direction delay at line $line of [file tail $budget_file] names no port"
  }
  foreach port $ports {
    if { $port in $held } {
      continue
    }
    if { $add && [dict exists $assigned $direction $port] } {
      dict lappend assigned $direction $port $row
    } else {
      dict set assigned $direction $port [list $row]
    }
  }
}
dict for {row fields} $rows {
  set kept [list]
  dict for {direction ports} $assigned {
    dict for {port owners} $ports {
      if { $row in $owners } {
        lappend kept $port
      }
    }
  }
  if { ![llength $kept] && [llength [dict get $fields ports]] } {
    dict unset rows $row
    continue
  }
  dict set rows $row ports $kept
}
set clocks [lsort -unique [lmap fields [dict values $rows] { dict get $fields clock }]]

# clocks
set edges [dict create]
set periods [dict create]
foreach clock $clocks {
  set object [lindex [get_clocks -quiet $clock] 0]
  if { $object eq "" } {
    lappend faults "$clock of the partition's budgets is no clock of $top"
    continue
  }
  dict set edges $clock [sta::time_sta_ui [lindex [$object waveform] 0]]
  dict set periods $clock [get_property $object period]
  if { ![dict exists $sdc_periods $clock] } {
    lappend faults "$clock has no period in [file tail $budget_file]"
  } elseif { abs([dict get $sdc_periods $clock] - [dict get $periods $clock]) > 0.001 } {
    lappend faults [format "%s has a period of %s ps in %s and %.1f ps in %s" $clock \
      [dict get $sdc_periods $clock] [file tail $budget_file] [dict get $periods $clock] $top]
  }
}

# instance pins
# a port of the partition's constraints matches its own pin or every bit of its bus
proc matches {pattern name} {
  if { $name eq $pattern } {
    return 1
  }
  if { [regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $pattern } {
    return 1
  }
  if { [string first * $pattern] >= 0 || [string first ? $pattern] >= 0 } {
    return [string match [string map {[ \\[ ] \\]} $pattern] $name]
  }
  return 0
}

set bits [dict create]
foreach instance $partitions {
  set names [lmap pin [get_pins -quiet $instance/*] { string range [get_full_name $pin] [string length $instance/] end }]
  foreach port $sdc_ports {
    set found [lmap name $names { if { [matches $port $name] } { set name } else { continue } }]
    if { ![llength $found] } {
      lappend faults "$port of the partition's constraints matches no pin of $instance"
    }
    dict set bits $instance $port $found
  }
}

# connections
proc connections {net} {
  set name [get_full_name $net]
  if { [info exists ::connections($name)] } {
    return $::connections($name)
  }
  sta::with_output_to_variable text { report_net -connections -verbose $net }
  set found [dict create driver {} load {} hierarchical {}]
  set section ""
  foreach line [split $text \n] {
    switch -regexp -- $line {
      {^Driver pins} { set section driver }
      {^Load pins} { set section load }
      {^Hierarchical pins} { set section hierarchical }
      {^\s*$} - {^Net } - {^ (Pin|Wire|Total) capacitance} - {^ Number of } {}
      {^ \S+ (input|output|bidirect|tristate)} {
        if { $section eq "" } {
          lappend ::unparsed "report_net $name: $line"
          continue
        }
        dict lappend found $section [list [lindex $line 0] [lindex $line 1]]
      }
      default { lappend ::unparsed "report_net $name: $line" }
    }
  }
  set ::connections($name) $found
  return $found
}
set unparsed [list]

proc owner {name} {
  set cut [string first / $name]
  if { $cut < 0 } {
    return ""
  }
  set head [string range $name 0 [expr { $cut - 1 }]]
  expr { $head in $::partitions ? $head : "" }
}

proc outer_net {instance bit} {
  get_nets -quiet -of_objects [get_pins $instance/$bit]
}

# partition side of a boundary net
proc inside {instance bit direction} {
  set net [outer_net $instance $bit]
  if { $net eq "" } {
    return {}
  }
  set kind [expr { $direction eq "input" ? "load" : "driver" }]
  set found {}
  foreach entry [dict get [connections $net] $kind] {
    if { [owner [lindex $entry 0]] eq $instance } {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

# top side of an output's net
proc outside {instance bit} {
  set found {}
  foreach entry [dict get [connections [outer_net $instance $bit]] load] {
    if { [owner [lindex $entry 0]] ne $instance } {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

# arrival or required times
# each line is {clock edge rise_early rise_late fall_early fall_late}, in ps
proc times {command pin} {
  set object [get_pins -quiet $pin]
  if { $object eq "" } {
    lappend ::unparsed "$command: no pin $pin"
    return {}
  }
  sta::with_output_to_variable text { $command -digits 3 $object }
  set found {}
  foreach line [split $text \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $line -> clock edge rise_early rise_late fall_early fall_late] } {
      lappend ::unparsed "$command $pin: $line"
      continue
    }
    lappend found [list $clock $edge $rise_early $rise_late $fall_early $fall_late]
  }
  return $found
}

# one value from the clock's lines
proc pick {lines clock fields reduce} {
  set values {}
  foreach line $lines {
    if { [lindex $line 0] ne $clock } {
      continue
    }
    foreach field $fields {
      set value [lindex $line $field]
      if { [string is double -strict $value] } {
        lappend values $value
      }
    }
  }
  expr { [llength $values] ? [tcl::mathfunc::$reduce {*}$values] : "" }
}

proc constant {pin} {
  set object [get_pins -quiet $pin]
  expr { $object ne "" && [sta::pin_sim_logic_value $object] in {0 1} }
}

# mean clock arrival
# mean of (early + late) / 2 at the clock pins of the rising-edge registers inside each instance,
# memories and clock gates left out
set means [dict create]
foreach clock $clocks {
  if { ![dict exists $edges $clock] } {
    continue
  }
  set head [format {^\(%s \^\) r ([-0-9.]+):([-0-9.]+) } $clock]
  set sums [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set instance [owner $name]
    if { $instance eq "" } {
      continue
    }
    set cell [get_property $pin instance]
    if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if { [get_property $output is_clock] } {
        set gate 1
      }
    }
    if { $gate } {
      continue
    }
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if { ![regexp -line $head $text -> early late] } {
      lappend faults "no arrival of $clock at $name"
      continue
    }
    dict lappend sums $instance [expr { ($early + $late) / 2 - [dict get $edges $clock] }]
  }
  foreach instance $partitions {
    if { ![dict exists $sums $instance] } {
      lappend faults "no register of $instance on the rising edge of $clock"
      continue
    }
    set times [dict get $sums $instance]
    dict set means $instance $clock [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    dict set registers $instance $clock [llength $times]
  }
}

# pins
# the top's time at each pin, counted from the instance's mean arrival. The leaf pins add the
# partition's own wire between the port and its first or last cell to the top's side, a few ps
# on the safe side.
set worst_pins [dict create]
set constants [dict create]
set held_pins [dict create]
set counts [dict create]
set unread [list]
set over [list]
foreach instance $partitions {
  dict for {row fields} $rows {
    dict with fields {}
    if { ![dict exists $means $instance $clock] } {
      continue
    }
    set mean [dict get $means $instance $clock]
    set edge [dict get $edges $clock]
    set period [dict get $periods $clock]
    set limit [expr { $side eq "min" && $direction eq "output" ? -$budget : $budget }]
    set pins [concat {*}[lmap port $ports { dict get $bits $instance $port }]]
    if { ![llength $pins] } {
      lappend faults "$instance has no pin for the $direction row at line $line"
      continue
    }
    foreach bit $pins {
      set pin $instance/$bit
      set leaves [inside $instance $bit $direction]
      if { ![llength $leaves] } {
        lappend unread "$pin has no leaf $direction inside the partition"
        continue
      }
      set leaves [lmap leaf $leaves { if { [constant $leaf] } continue { set leaf } }]
      if { ![llength $leaves] } {
        dict lappend constants $instance $pin
        dict incr held_pins $instance,$row
        continue
      }
      set time ""
      if { $direction eq "input" } {
        foreach leaf $leaves {
          set lines [times report_arrival $leaf]
          set arrival [expr { $side eq "max" ? [pick $lines $clock {3 5} max] : [pick $lines $clock {2 4} min] }]
          if { $arrival eq "" } {
            lappend unread "no $side arrival of $clock at $leaf ($pin)"
            continue
          }
          set candidate [expr { $arrival - $edge - $mean }]
          if { $time eq "" || ($side eq "max" ? $candidate > $time : $candidate < $time) } {
            set time $candidate
          }
        }
      } else {
        # an output is timed at the top's loads of its net, less the wire to them, so that loads
        # inside the partition on the same net do not count
        set loads [outside $instance $bit]
        if { ![llength $loads] } {
          lappend unread "$pin has no load in the top"
          continue
        }
        set source [times report_arrival [lindex $leaves 0]]
        foreach load $loads {
          set arrivals [times report_arrival $load]
          set requireds [times report_required $load]
          foreach field [expr { $side eq "max" ? {3 5} : {2 4} }] {
            set start [pick $source $clock $field $side]
            set end [pick $arrivals $clock $field $side]
            set required [pick $requireds $clock $field [expr { $side eq "max" ? "min" : "max" }]]
            if { $start eq "" || $end eq "" || $required eq "" } {
              continue
            }
            set at_driver [expr { $required - ($end - $start) }]
            if { $side eq "max" } {
              set candidate [expr { $period + $edge + $mean - $at_driver }]
            } else {
              set candidate [expr { $at_driver - $edge - $mean }]
            }
            if { $time eq "" || $candidate > $time } {
              set time $candidate
            }
          }
        }
        if { $time eq "" } {
          lappend unread "no $side required time of $clock at the top's loads of $pin"
        }
      }
      if { $time eq "" } {
        continue
      }
      set margin [expr { $side eq "min" && $direction eq "input" ? $time - $limit : $limit - $time }]
      if { $margin < 0 } {
        lappend over [list $margin $pin $row]
      }
      if { ![dict exists $worst_pins $instance $row] || $margin < [lindex [dict get $worst_pins $instance $row] 0] } {
        dict set worst_pins $instance $row [list $margin $pin $time]
      }
      dict incr counts $instance,$row
    }
  }
}

# pairs
# a partition output that reaches another partition's input through the top's gates alone leaves
# the top the two budgets less the period for its latest wire, and the two minimum delays for
# its earliest. Each input is traced back to such outputs. A buffer keeps the polarity, an
# inverter turns it and any other gate may do either.
foreach cell [all_registers -cells] {
  set register_cells([get_full_name $cell]) 1
}

proc sources {net} {
  set name [get_full_name $net]
  if { [info exists ::sources($name)] } {
    return $::sources($name)
  }
  set ::sources($name) {}
  set links [connections $net]
  set found [dict create]
  foreach entry [dict get $links hierarchical] {
    lassign $entry pin direction
    if { $direction eq "output" && [owner $pin] ne "" } {
      dict set found $pin {0}
    }
  }
  foreach entry [dict get $links driver] {
    set pin [lindex $entry 0]
    if { [owner $pin] ne "" } {
      continue
    }
    set object [get_pins -quiet $pin]
    if { $object eq "" } {
      continue
    }
    set cell [get_property $object instance]
    if { [info exists ::register_cells([get_full_name $cell])] || [get_property $cell is_memory] } {
      continue
    }
    set library_cell [get_property $cell liberty_cell]
    if { [get_property $library_cell is_buffer] } {
      set turns {{0 0} {1 1}}
    } elseif { [get_property $library_cell is_inverter] } {
      set turns {{0 1} {1 0}}
    } else {
      set turns {{0 0} {0 1} {1 0} {1 1}}
    }
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if { $input_net eq "" } {
        continue
      }
      dict for {origin polarities} [sources $input_net] {
        foreach turn $turns {
          if { [lindex $turn 0] in $polarities } {
            dict lappend found $origin [lindex $turn 1]
          }
        }
      }
    }
  }
  set found [dict map {origin polarities} $found { lsort -unique $polarities }]
  set ::sources($name) $found
  return $found
}

# rows of each port
set port_rows [dict create]
dict for {row fields} $rows {
  foreach port [dict get $fields ports] {
    dict lappend port_rows [dict get $fields direction] $port $row
  }
}
proc row_of {instance bit direction} {
  foreach port [dict keys [dict get $::port_rows $direction]] {
    if { $bit in [dict get $::bits $instance $port] } {
      return [lindex [dict get $::port_rows $direction $port] 0]
    }
  }
  return ""
}

# wire delay of a pair
proc wire {driver receiver clock polarities} {
  set fields [expr { $::side eq "max" ? {3 5} : {2 4} }]
  set start [times report_arrival $driver]
  set end [times report_arrival $receiver]
  set delay ""
  foreach polarity $polarities {
    foreach to $fields from [expr { $polarity ? [lreverse $fields] : $fields }] {
      set leaving [pick $start $clock $from $::side]
      set arriving [pick $end $clock $to $::side]
      if { $leaving eq "" || $arriving eq "" } {
        continue
      }
      set candidate [expr { $arriving - $leaving }]
      if { $delay eq "" || ($::side eq "max" ? $candidate > $delay : $candidate < $delay) } {
        set delay $candidate
      }
    }
  }
  return $delay
}

set pairs [list]
foreach instance $partitions {
  dict for {row fields} $rows {
    if { [dict get $fields direction] ne "input" } {
      continue
    }
    foreach port [dict get $fields ports] {
      foreach bit [dict get $bits $instance $port] {
        set receiver_pin $instance/$bit
        set net [outer_net $instance $bit]
        if { $net eq "" } {
          continue
        }
        dict for {driver_pin polarities} [sources $net] {
          set driver_instance [owner $driver_pin]
          set driver_bit [string range $driver_pin [string length $driver_instance/] end]
          set driver_row [row_of $driver_instance $driver_bit output]
          if { $driver_row eq "" } {
            continue
          }
          lappend pairs [list $driver_pin $driver_row $receiver_pin $row $polarities]
        }
      }
    }
  }
}

set pair_lines [list]
set pair_over [list]
foreach pair $pairs {
  lassign $pair driver_pin driver_row receiver_pin receiver_row polarities
  set driver_instance [owner $driver_pin]
  set receiver_instance [owner $receiver_pin]
  set clock [dict get $rows $receiver_row clock]
  if { [dict get $rows $driver_row clock] ne $clock } {
    lappend faults "$driver_pin is budgeted on [dict get $rows $driver_row clock] and drives $receiver_pin on $clock"
    continue
  }
  if { ![dict exists $means $driver_instance $clock] || ![dict exists $means $receiver_instance $clock] } {
    continue
  }
  set drivers [inside $driver_instance [string range $driver_pin [string length $driver_instance/] end] output]
  set receivers [inside $receiver_instance [string range $receiver_pin [string length $receiver_instance/] end] input]
  if { ![llength $drivers] || ![llength $receivers] } {
    continue
  }
  if { [constant [lindex $drivers 0]] || ![llength [lmap leaf $receivers { if { [constant $leaf] } continue { set leaf } }]] } {
    lappend pair_lines [list "" $driver_pin $receiver_pin $clock]
    continue
  }
  set delay ""
  foreach receiver $receivers {
    set candidate [wire [lindex $drivers 0] $receiver $clock $polarities]
    if { $candidate ne "" && ($delay eq "" || ($side eq "max" ? $candidate > $delay : $candidate < $delay)) } {
      set delay $candidate
    }
  }
  if { $delay eq "" } {
    lappend unread "no $side arrival of $clock on the wire from $driver_pin to $receiver_pin"
    continue
  }
  set offset [expr { [dict get $means $driver_instance $clock] - [dict get $means $receiver_instance $clock] }]
  set share [expr { $delay + $offset }]
  set in_budget [dict get $rows $receiver_row budget]
  set out_budget [dict get $rows $driver_row budget]
  if { $side eq "max" } {
    set allowed [expr { $in_budget + $out_budget - [dict get $periods $clock] }]
    set margin [expr { $allowed - $share }]
  } else {
    set allowed [expr { $in_budget + $out_budget }]
    set margin [expr { $share - $allowed }]
  }
  lappend pair_lines [list $margin $driver_pin $receiver_pin $clock $delay $offset $share $allowed]
  if { $margin < 0 } {
    lappend pair_over [list $margin $driver_pin $receiver_pin]
  }
}

# summary
set worst ""
dict for {instance by_row} $worst_pins {
  dict for {row found} $by_row {
    if { $worst eq "" || [lindex $found 0] < [lindex $worst 0] } {
      set worst [list {*}$found $row]
    }
  }
}
set worst_pair ""
foreach line $pair_lines {
  if { [lindex $line 0] ne "" && ($worst_pair eq "" || [lindex $line 0] < [lindex $worst_pair 0]) } {
    set worst_pair $line
  }
}
if { $worst eq "" } {
  set summary "$label: no pin was timed"
} else {
  set summary [format "%s: worst margin %.1f ps at %s" $label [lindex $worst 0] [lindex $worst 1]]
}
if { $worst_pair ne "" } {
  append summary [format ", pairs %.1f ps at %s -> %s" {*}[lrange $worst_pair 0 2]]
}
if { $caveat ne "" } {
  append summary " ($caveat)"
}

# faults
if { [llength $spef_messages] } {
  lappend faults "[llength $spef_messages] messages from the SPEF reader"
}
if { $worst eq "" } {
  lappend faults "no pin was timed"
}
if { [llength $unparsed] } {
  lappend faults "[llength $unparsed] lines of the timing reports were not understood, first: [lindex $unparsed 0]"
}
if { [llength $unread] } {
  lappend faults "[llength $unread] pins or wires without a timing value, first: [lindex $unread 0]"
}
if { [llength $over] } {
  set first [lindex [lsort -real -index 0 $over] 0]
  lassign $first margin pin row
  lappend faults [format "%d pins over their budget, worst %s by %.1f ps (%s %s %s ps, line %s)" \
    [llength $over] $pin [expr { -$margin }] [dict get $rows $row direction] [dict get $rows $row clock] \
    [dict get $rows $row budget] [dict get $rows $row line]]
}
if { [llength $pair_over] } {
  lassign [lindex [lsort -real -index 0 $pair_over] 0] margin driver_pin receiver_pin
  lappend faults [format "%d pairs need more than their budgets leave, worst %s -> %s by %.1f ps" \
    [llength $pair_over] $driver_pin $receiver_pin [expr { -$margin }]]
}

# report
set report [file join $reports port_budgets_${mode}_$corner.rpt]
set stream [open $report w]
puts $stream $summary
puts $stream ""
puts $stream "design        $top, [llength $partitions] instances of $partition_cell"
puts $stream "corner        $corner, [expr { $side eq "max" ? "latest arrivals against the maximum delays" : "earliest arrivals against the minimum delays" }]"
puts $stream "budgets       [file tail $budget_file] in $mode, [dict size $rows] rows of $side delays"
puts $stream "held          [expr { [llength $held] ? [join $held] : "none" }] (case analysis, no budget)"
puts $stream "parasitics    $partition_cell from [file tail $partition_spef], top $top_parasitics"
puts $stream "faults        [llength $faults]"
foreach fault $faults {
  puts $stream "  $fault"
}
puts $stream ""
puts $stream "Every time is counted from the mean arrival of the clock at the instance's own registers"
puts $stream "(mean of the early and late arrival of the rising edge, memories and clock gates left out)."
if { $side eq "max" } {
  puts $stream "An input's time is its latest arrival less the launching edge and the mean; an output's is"
  puts $stream "the period plus the mean less the top's required time at the pin. Margin: budget less time."
} else {
  puts $stream "An input's time is its earliest arrival less the launching edge and the mean, and must not be"
  puts $stream "below the minimum input delay; an output's is the top's hold requirement at the pin less the"
  puts $stream "edge and the mean, and must not be above the negative minimum output delay."
}
puts $stream "Pins are timed at the leaf cells on the partition's side of each boundary net (first load of"
puts $stream "an input, driver of an output), so the partition's own wire from the port to that cell counts"
puts $stream "to the top, a few ps on the safe side."
puts $stream ""
puts $stream "budget rows, by their line in [file tail $budget_file]"
puts $stream [format "  %5s  %-6s %-9s %7s  %s" line side clock budget ports]
dict for {row fields} $rows {
  dict with fields {}
  puts $stream [format "  %5s  %-6s %-9s %7s  %s" $line $direction $clock $budget [join $ports]]
}
puts $stream ""
puts $stream "mean clock arrival at the registers, ps"
puts $stream [format "  %-12s %s" instance [join [lmap clock $clocks { format "%10s %9s" $clock registers }]]]
foreach instance $partitions {
  set line [format "  %-12s" $instance]
  foreach clock $clocks {
    if { [dict exists $means $instance $clock] } {
      append line [format " %10.1f %9d" [dict get $means $instance $clock] [dict get $registers $instance $clock]]
    } else {
      append line [format " %10s %9s" - -]
    }
  }
  puts $stream $line
}
puts $stream ""
puts $stream "worst pin of each instance and row, ps"
puts $stream [format "  %-12s %5s %5s %9s %7s %9s  %s" instance line pins time limit margin pin]
foreach instance $partitions {
  dict for {row fields} $rows {
    set line [dict get $fields line]
    set limit [dict get $fields budget]
    if { $side eq "min" && [dict get $fields direction] eq "output" } {
      set limit [expr { -$limit }]
    }
    if { [dict exists $worst_pins $instance $row] } {
      lassign [dict get $worst_pins $instance $row] margin pin time
      puts $stream [format "  %-12s %5s %5d %9.1f %7s %9.1f  %s" $instance $line [dict get $counts $instance,$row] \
        $time $limit $margin $pin]
    } elseif { [dict exists $held_pins $instance,$row] } {
      puts $stream [format "  %-12s %5s %5d %9s %7s %9s  %s" $instance $line 0 - $limit - \
        "[dict get $held_pins $instance,$row] held constant in $mode"]
    } else {
      puts $stream [format "  %-12s %5s %5d %9s %7s %9s  %s" $instance $line 0 - $limit - "no pin timed"]
    }
  }
}
if { [dict size $constants] } {
  puts $stream ""
  puts $stream "pins held constant in $mode, with no path through them"
  dict for {instance pins} $constants {
    puts $stream "  $instance: [join [lmap pin $pins { string range $pin [string length $instance/] end }]]"
  }
}
puts $stream ""
puts $stream "pairs: the top's share is the wire from one partition's last cell to the next one's first"
if { $side eq "max" } {
  puts $stream "cell plus the driver's mean arrival less the receiver's, and must not exceed the input budget"
  puts $stream "plus the output budget less the period"
} else {
  puts $stream "cell plus the driver's mean arrival less the receiver's, and must not be below the sum of the"
  puts $stream "two minimum delays"
}
puts $stream [format "  %-28s %-28s %-9s %8s %8s %8s %8s %8s" driver receiver clock wire offset share allowed margin]
foreach line [lsort -index 1 -dictionary $pair_lines] {
  if { [lindex $line 0] eq "" } {
    puts $stream [format "  %-28s %-28s %-9s  %s" {*}[lrange $line 1 3] "constant in $mode"]
    continue
  }
  lassign $line margin driver_pin receiver_pin clock delay offset share allowed
  puts $stream [format "  %-28s %-28s %-9s %8.1f %8.1f %8.1f %8.1f %8.1f" \
    $driver_pin $receiver_pin $clock $delay $offset $share $allowed $margin]
}
if { [llength $unread] || [llength $unparsed] } {
  puts $stream ""
  puts $stream "not timed"
  foreach line [concat $unread $unparsed] {
    puts $stream "  $line"
  }
}
close $stream

puts $summary
foreach fault $faults {
  puts "$label: $fault"
}
if { [llength $faults] } {
  puts "$label: see $report"
  exit 1
}
