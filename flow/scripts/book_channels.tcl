set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# channels between partitions in the same row carry wires only
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "expiry" } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

dict for {row_bottom boxes} $rows {
  set in_row [lsort -integer -index 0 $boxes]
  for { set i 1 } { $i < [llength $in_row] } { incr i } {
    lassign [lindex $in_row [expr { $i - 1 }]] - bottom left_edge top
    set right_edge [lindex $in_row $i 0]
    set region [lmap value [list $left_edge $bottom $right_edge $top] { expr { double($value) / $dbu } }]

    # place_macro snaps the partitions to its own grid, so the width is checked after it
    set width [expr { double($right_edge - $left_edge) / $dbu }]
    if { $width > $::book::channel + 1e-6 } {
      utl::error FLW 922 [format "channel at x %.3f um is %.3f um wide, more than %.1f um" \
        [lindex $region 0] $width $::book::channel]
    }

    create_blockage -region $region
    utl::info FLW 921 [format "channel blockage (%.3f %.3f) - (%.3f %.3f)" {*}$region]
  }
}
