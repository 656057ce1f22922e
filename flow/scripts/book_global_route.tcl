source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

check_power_grid -net VDD
check_power_grid -net VSS

# placed timing of the top's own paths
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
foreach clock {core_clk ring_clk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if { [llength $paths] == 0 } {
    utl::error FLW 941 "no path is timed into $clock"
  }
  utl::info FLW 942 [format "worst setup slack into %s: %.1f ps" $clock [get_property [lindex $paths 0] slack]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 \
  > $report_dir/3_place_setup.rpt

# worst setup slack by the part of the design that the paths end in
set endpoint_groups [list \
  interpolator [get_cells u_surface_interp.*] \
  tick_ingress [get_cells u_tick_ingress.*] \
  quote_router [get_cells u_quote_router.*] \
  merge_chain [get_cells u_merge_chain.*] \
  result_register [get_cells u_result_register.*] \
  partition_inputs [get_cells u_expiry*] \
  output_ports [all_outputs]]
foreach {name objects} $endpoint_groups {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $objects]
  if { [llength $paths] == 0 } {
    utl::error FLW 945 "no timed path ends in $name"
  }
  set path [lindex $paths 0]
  utl::info FLW 946 [format "%-16s worst setup slack %7.1f ps from %s" $name \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# one global route, with the platform's quarter of every layer kept back
set layer_adjustment 0.25
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $layer_adjustment
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
pin_access
set congestion_file $report_dir/3_global_route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

write_db $::env(RESULTS_DIR)/3_7_global_route.odb
write_def $::env(RESULTS_DIR)/3_7_global_route.def
write_guides $::env(RESULTS_DIR)/3_7_global_route.guide

# spine from the placed partitions
set south_tops {}
set north_bottoms {}
set lefts {}
set rights {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "expiry" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend south_tops [$box yMax]
  } else {
    lappend north_bottoms [$box yMin]
  }
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
}
set spine_bottom [tcl::mathfunc::max {*}$south_tops]
set spine_top [tcl::mathfunc::min {*}$north_bottoms]
set lefts [lsort -unique -integer $lefts]
set rights [lsort -unique -integer $rights]

# cuts: the west column edge, the three channels and the east column edge
set cuts [list [lindex $lefts 0]]
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  lappend cuts [expr { ($right + $left) / 2 }]
}
lappend cuts [lindex $rights end]

set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getDirection] == "HORIZONTAL" \
    && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 } {
    lappend layers [$layer getName]
  }
}

# nets whose route guides cross each cut inside the spine
foreach cut $cuts {
  foreach layer $layers {
    set crossing($cut,$layer) 0
  }
  set crossing($cut,total) 0
}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach cut $cuts {
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if { [$box xMin] < $cut && [$box xMax] > $cut && [$box yMin] < $spine_top && [$box yMax] > $spine_bottom
        && [lsearch -exact $layers $layer] >= 0 && [lsearch -exact $seen $layer] < 0 } {
        lappend seen $layer
        incr crossing($cut,$layer)
      }
    }
    if { [llength $seen] > 0 } {
      incr crossing($cut,total)
    }
  }
}

# track supply through the spine
set report [open $report_dir/3_global_route_spine.rpt w]
puts $report [format "spine %.3f - %.3f um (%.3f um)" [expr { double($spine_bottom) / $dbu }] \
  [expr { double($spine_top) / $dbu }] [expr { double($spine_top - $spine_bottom) / $dbu }]]
puts $report [format "%-10s %-6s %8s %8s %8s" cut_um layer nets tracks usable]
foreach cut $cuts {
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set tracks 0
    foreach y [[$block findTrackGrid $tech_layer] getGridY] {
      if { $y > $spine_bottom && $y < $spine_top } {
        incr tracks
      }
    }
    set usable [expr { int($tracks * (1.0 - $layer_adjustment)) }]
    puts $report [format "%-10.3f %-6s %8d %8d %8d" [expr { double($cut) / $dbu }] $layer $crossing($cut,$layer) $tracks $usable]
  }
  puts $report [format "%-10.3f %-6s %8d" [expr { double($cut) / $dbu }] all $crossing($cut,total)]
}

# overflowing gcells in and out of the spine, none when the router writes no file
set spine_overflow 0
set other_overflow 0
set violations 0
if { [file exists $congestion_file] } {
  set stream [open $congestion_file r]
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
    if { [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      if { $y0 * $dbu < $spine_top && $y1 * $dbu > $spine_bottom } {
        incr spine_overflow
      } else {
        incr other_overflow
      }
    }
  }
  close $stream
}
if { $violations != $spine_overflow + $other_overflow } {
  utl::error FLW 947 "$violations congestion entries, but only [expr { $spine_overflow + $other_overflow }] with a readable box"
}
puts $report "congested gcells: $spine_overflow in the spine, $other_overflow elsewhere"

# over the partitions the top may use M7 alone, apart from the pin access at their edges
set edge [expr { round(1.5 * $dbu) }]
set low_guides 0
set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "expiry" } {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr { [$box xMin] + $edge }] [expr { [$box yMin] + $edge }] \
      [expr { [$box xMax] - $edge }] [expr { [$box yMax] - $edge }]]
  }
}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] >= 7 } {
      continue
    }
    set box [$guide getBox]
    foreach inner $partition_boxes {
      lassign $inner x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        incr low_guides
        break
      }
    }
  }
}
puts $report "route guides below M7 over the partitions: $low_guides"
close $report
puts [exec cat $report_dir/3_global_route_spine.rpt]

if { $spine_overflow > 0 } {
  utl::error FLW 943 "global route overflows in $spine_overflow spine gcells"
}
if { $low_guides > 0 } {
  utl::error FLW 944 "$low_guides route guides below M7 lie over the partitions"
}
