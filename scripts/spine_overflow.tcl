set partition_master expiry

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONGESTION} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    puts "spine_overflow: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
  if { ![file readable $file] } {
    puts "spine_overflow: cannot read $file"
    exit 1
  }
}

# the router writes no report when nothing is congested, which the caller must state
set report $::env(CHECK_CONGESTION)
set none_stated [expr { [info exists ::env(CHECK_NO_CONGESTION)] && $::env(CHECK_NO_CONGESTION) == 1 }]
if { ![file exists $report] && !$none_stated } {
  puts "spine_overflow: no congestion report $report"
  exit 1
}
if { [file exists $report] && ![file readable $report] } {
  puts "spine_overflow: cannot read $report"
  exit 1
}

foreach lef $::env(CHECK_LEFS) {
  if { [catch { read_lef $lef } message] } {
    puts "spine_overflow: cannot read $lef: $message"
    exit 1
  }
}
if { [catch { read_def $::env(CHECK_DEF) } message] || [ord::get_db_block] == "NULL" } {
  puts "spine_overflow: cannot read $::env(CHECK_DEF)"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine from the top of the south row to the bottom of the north row
set rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $partition_master } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [$box yMax]
  }
}
if { [dict size $rows] != 2 } {
  puts "spine_overflow: the partitions stand in [dict size $rows] rows, not two, so the spine is unknown"
  exit 1
}
set bottoms [lsort -integer [dict keys $rows]]
set spine_bottom [tcl::mathfunc::max {*}[dict get $rows [lindex $bottoms 0]]]
set spine_top [lindex $bottoms 1]
if { $spine_top <= $spine_bottom } {
  puts "spine_overflow: the rows of partitions overlap, so there is no spine"
  exit 1
}

# entries of four lines each: type, sources, capacity and usage, gcell
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set patterns [list \
  {^violation type: (Horizontal|Vertical) congestion$} \
  {^\s+srcs:(?: .*)?$} \
  {^\s+comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} \
  "^\\s+bbox = \\($number, $number\\) - \\($number, $number\\) on Layer \\S+\$"]
set spine [dict create]
set elsewhere [dict create]
set worst 0
set worst_spine 0
set worst_at ""
set entries 0
if { [file exists $report] } {
  set stream [open $report]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set step 0
  set index 0
  foreach line $lines {
    incr index
    if { $step == 0 && [string trim $line] == "" } {
      continue
    }
    set fields [regexp -inline [lindex $patterns $step] $line]
    if { [llength $fields] == 0 } {
      puts "spine_overflow: cannot parse line $index of $report: $line"
      exit 1
    }
    if { $step == 2 } {
      set overflow [lindex $fields 3]
    }
    if { $step == 3 } {
      set box [lmap value [lrange $fields 1 4] { expr { round($value * $dbu) } }]
      set gcell [join $box ,]
      lassign $box - low - high
      if { $low < $spine_top && $high > $spine_bottom } {
        dict set spine $gcell 1
        set worst_spine [expr { max($worst_spine, $overflow) }]
      } else {
        dict set elsewhere $gcell 1
      }
      if { $overflow > $worst } {
        set worst $overflow
        set worst_at [format "(%.3f, %.3f)" [lindex $fields 1] [lindex $fields 2]]
      }
      incr entries
    }
    set step [expr { ($step + 1) % 4 }]
  }
  if { $step != 0 } {
    puts "spine_overflow: $report ends within an entry"
    exit 1
  }
  if { $entries == 0 } {
    puts "spine_overflow: $report holds no entries"
    exit 1
  }
} else {
  puts "spine_overflow: no congestion report, which CHECK_NO_CONGESTION allows"
}

foreach {name value} [list \
  spine_um [format "%.3f to %.3f" [expr { double($spine_bottom) / $dbu }] [expr { double($spine_top) / $dbu }]] \
  report_entries $entries \
  spine_congested_gcells [dict size $spine] \
  other_congested_gcells [dict size $elsewhere] \
  worst_overflow_tracks [string trim "$worst $worst_at"] \
  worst_spine_overflow_tracks $worst_spine] {
  puts [format "%-30s %s" $name $value]
}
if { [dict size $spine] > 0 } {
  puts [format "FAULT congestion in the spine: %d gcells over capacity, by up to %d tracks" \
    [dict size $spine] $worst_spine]
  exit 1
}
puts "spine_overflow: no congested gcell in the spine"
exit 0
