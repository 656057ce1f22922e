set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_left [expr { double([[$block getDieArea] xMin]) / $dbu }]

# floorplan regions from the placed partitions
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
set spine_bottom [expr { double([tcl::mathfunc::max {*}$south_tops]) / $dbu }]
set spine_top [expr { double([tcl::mathfunc::min {*}$north_bottoms]) / $dbu }]
set spine_centre [expr { ($spine_bottom + $spine_top) / 2 }]
set column_lefts [lmap x [lsort -unique -integer $lefts] { expr { double($x) / $dbu } }]
set column_rights [lmap x [lsort -unique -integer $rights] { expr { double($x) / $dbu } }]
set west_right [lindex $column_lefts 0]
set middle_channel [expr { ([lindex $column_rights 1] + [lindex $column_lefts 2]) / 2 }]

proc book_ports { pattern } {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$term getName]] } {
      lappend names [$term getName]
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 933 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc book_track { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr { [lindex $tracks 1] - $origin }]
  set dbu [$block getDbUnitsPerMicron]
  set steps [expr { round(($coordinate * $dbu - $origin) / double($step)) }]
  return [expr { double($origin + $steps * $step) / $dbu }]
}

# the VSS straps of the top's M5 grid (book_grid.tcl) reach down to 0.25 um from the south
# edge, under the rails of the first row, so a south pin below one breaks the M5 end-of-line
# spacing. pins keep 0.1 um clear of them on either side
source [file join [file dirname [info script]] book_grid.tcl]
proc book_under_strap { x } {
  set core_left [expr { double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
  set phase [expr { fmod($x - $core_left - $::book_m5_offset, $::book_m5_pitch) }]
  if { $phase < 0 } {
    set phase [expr { $phase + $::book_m5_pitch }]
  }
  set reach [expr { $::book_m5_width / 2 + 0.012 + 0.1 }]
  return [expr { $phase < $reach || $phase > $::book_m5_pitch - $reach }]
}

# pins in order along one edge, from start in steps of pitch; on the south edge a pin that
# would stand under a strap moves on by tracks until it is clear. returns the first and last
# position
proc book_place_edge { names edge layer start pitch } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set position $start
  set placed {}
  foreach name $names {
    set along [book_track $layer $position]
    while { $edge == "south" && [book_under_strap $along] } {
      set position [expr { $position + ($pitch >= 0 ? 0.048 : -0.048) }]
      set along [book_track $layer $position]
    }
    set position $along
    switch $edge {
      west { set location [list [expr { double([$die xMin]) / $dbu }] $along]; set size {0.192 0.024} }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $along]; set size {0.192 0.024} }
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $along
    set position [expr { $position + $pitch }]
  }
  return [list [lindex $placed 0] [lindex $placed end]]
}

# west edge: ticks centred on the spine, quotes below them
set west_pitch 0.384
set tick_pins [concat tick_valid [book_ports tick_data*] tick_ready]
set tick_start [expr { $spine_centre - [llength $tick_pins] * $west_pitch / 2 }]
book_place_edge $tick_pins west M4 $tick_start $west_pitch
set quote_pins [concat quote_valid [book_ports quote_data*] quote_ready]
book_place_edge [lreverse $quote_pins] west M4 [expr { $tick_start - 2 * $west_pitch }] -$west_pitch

# east edge: result beats centred on the spine
set result_pins [concat result_valid [book_ports result_data*] result_ready]
set result_pitch 0.288
book_place_edge $result_pins east M4 [expr { $spine_centre - [llength $result_pins] * $result_pitch / 2 }] $result_pitch

# south edge of the west column: ring, resets, scan and test
set south_pins [concat ring_in_valid [book_ports ring_in_data*] ring_clk ring_rst_n \
  ring_out_valid [book_ports ring_out_data*] core_rst_n scan_en test_mode \
  [book_ports scan_in*]]
set south_pitch 0.48
set south_start [expr { $die_left + ($west_right - $die_left - [llength $south_pins] * $south_pitch) / 2 }]
lassign [book_place_edge $south_pins south M5 $south_start $south_pitch] south_first south_last

# the moves past the straps lengthen the row, so it is placed again, centred, by whole strap
# periods, which keeps every pin clear
set south_shift [expr { $::book_m5_pitch * round((($west_right + $die_left) / 2 - ($south_first + $south_last) / 2) / $::book_m5_pitch) }]
if { $south_shift != 0 } {
  lassign [book_place_edge $south_pins south M5 [expr { $south_start + $south_shift }] $south_pitch] south_first south_last
}
if { $south_first < $die_left || $south_last > $west_right } {
  utl::error FLW 934 [format "south pins span x %.3f to %.3f um, beyond the west column (%.3f to %.3f um)" \
    $south_first $south_last $die_left $west_right]
}

# south edge of the east column: scan outputs
# the chains end in the north-east partition, and from there a scan_out pin in the west
# column was 50 ps short of the functional output budget after repair
set east_left [lindex $column_rights end]
set die_right [expr { double([[$block getDieArea] xMax]) / $dbu }]
set scan_out_pins [book_ports scan_out*]
set scan_out_start [expr { ($east_left + $die_right - [llength $scan_out_pins] * $south_pitch) / 2 }]
lassign [book_place_edge $scan_out_pins south M5 $scan_out_start $south_pitch] scan_out_first scan_out_last
if { $scan_out_first < $east_left || $scan_out_last > $die_right } {
  utl::error FLW 935 [format "scan_out pins span x %.3f to %.3f um, beyond the east column (%.3f to %.3f um)" \
    $scan_out_first $scan_out_last $east_left $die_right]
}

# core clock at the centre of the middle channel, so its trunk runs up the channel to the spine
book_place_edge core_clk south M5 $middle_channel 0

set unplaced {}
foreach term [$block getBTerms] {
  if { [$term getSigType] != "POWER" && [$term getSigType] != "GROUND" && [llength [$term getBPins]] == 0 } {
    lappend unplaced [$term getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 931 "ports without a pin: $unplaced"
}
utl::info FLW 932 [format "spine %.3f - %.3f um, core_clk at x %.3f um" $spine_bottom $spine_top [book_track M5 $middle_channel]]
