foreach name {SHARE_ODB SLVT_LIMIT_PCT REPORTS_DIR} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "cells: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(SHARE_ODB)] } {
  puts "cells: missing file $::env(SHARE_ODB)"
  exit 1
}
read_db $::env(SHARE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set micron [$block getDbUnitsPerMicron]

# cells by kind
# spacers (fillers and decaps), taps and end caps have no logic and do not count as standard cells
set counts [dict create R 0 L 0 SL 0]
set areas [dict create standard 0.0 taps 0.0 macros 0.0]
set unknown [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($micron * $micron) }]
  if { [string match BLOCK* $type] } {
    dict set areas macros [expr { [dict get $areas macros] + $area }]
  } elseif { $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    dict set areas taps [expr { [dict get $areas taps] + $area }]
  } elseif { $type eq "CORE_SPACER" } {
    continue
  } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
    dict set areas standard [expr { [dict get $areas standard] + $area }]
  } else {
    lappend unknown "[$inst getName] ([$master getName], $type)"
  }
}

set standard [tcl::mathop::+ {*}[dict values $counts]]
if { $standard == 0 } {
  puts "cells $level: no standard cells in $::env(SHARE_ODB)"
  exit 1
}
set share [expr { 100.0 * [dict get $counts SL] / $standard }]
set limit $::env(SLVT_LIMIT_PCT)

# utilization
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($micron * $micron) }]
set used [expr { [dict get $areas standard] + [dict get $areas taps] + [dict get $areas macros] }]
set utilization [expr { 100.0 * $used / $core_area }]
set target [expr { [info exists ::env(UTILIZATION_TARGET_PCT)] ? [string trim $::env(UTILIZATION_TARGET_PCT)] : "" }]

set summary [list [format "cells %s slvt %.1f%% of %d standard cells (limit %s%%)" $level $share $standard $limit]]
if { $target ne "" } {
  lappend summary [format "utilization %s %.1f%% (target %s%% before the tree, for information)" $level $utilization $target]
} else {
  lappend summary [format "utilization %s %.1f%% (for information)" $level $utilization]
}

# report
set report [file join $::env(REPORTS_DIR) cell_share_$level.rpt]
file mkdir $::env(REPORTS_DIR)
set stream [open $report w]
puts $stream [join $summary \n]
puts $stream ""
puts $stream "database      [file tail $::env(SHARE_ODB)]"
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts $stream [format "%-13s %7d  %5.1f%%" $name $count [expr { 100.0 * $count / $standard }]]
}
puts $stream [format "%-13s %7d" standard $standard]
puts $stream ""
puts $stream [format "%-13s %12.1f um2" "cells" [dict get $areas standard]]
puts $stream [format "%-13s %12.1f um2" "taps" [dict get $areas taps]]
puts $stream [format "%-13s %12.1f um2" "macros" [dict get $areas macros]]
puts $stream [format "%-13s %12.1f um2, %.3f x %.3f um" "core" $core_area \
  [expr { double([$core dx]) / $micron }] [expr { double([$core dy]) / $micron }]]
puts $stream [format "%-13s %12.1f %%" "utilization" $utilization]
if { [llength $unknown] } {
  puts $stream ""
  puts $stream "cells of no known threshold voltage"
  foreach entry $unknown {
    puts $stream "  $entry"
  }
}
close $stream

puts [join $summary \n]
set failed 0
if { [llength $unknown] } {
  puts "cells $level: [llength $unknown] cells of no known threshold voltage, first [lindex $unknown 0]"
  set failed 1
}
if { $share > $limit } {
  puts [format "cells %s: slvt share %.1f%% over the limit of %s%%" $level $share $limit]
  set failed 1
}
if { $failed } {
  puts "cells $level: see $report"
  exit 1
}
