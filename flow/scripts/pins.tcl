# pin plan along the north edge, west to east
set west_groups {
  {scan_en test_mode scan_in}
  {ring_in_valid ring_in_data}
  {sweep_start sweep_move sweep_square node_load node_vector}
  {quote_valid quote_data quote_credit}
}
set middle_group {core_reset core_clk ring_clk ring_reset}
set east_groups {
  {best_valid best_taken best_buy best_sell sweep_ready}
  {ring_out_valid ring_out_data}
  {scan_out}
}

proc ordered_pins { block groups } {
  set pins {}
  foreach group $groups {
    foreach name $group {
      set bits {}
      foreach bterm [$block getBTerms] {
        if { [lindex [split [$bterm getName] "\["] 0] == $name } {
          lappend bits [$bterm getName]
        }
      }
      if { [llength $bits] == 0 } {
        error "pin plan names $name, which the netlist lacks"
      }
      lappend pins {*}[lsort -dictionary $bits]
    }
  }
  return $pins
}

proc spread { pins tracks top } {
  set count [llength $pins]
  set last [expr { [llength $tracks] - 1 }]
  if { $count > $last + 1 } {
    error "[llength $pins] pins do not fit on [llength $tracks] tracks"
  }
  set index 0
  foreach pin $pins {
    set track [expr { $count > 1 ? round($index * double($last) / ($count - 1)) : $last / 2 }]
    place_pin -pin_name $pin -layer M5 -location [list [ord::dbu_to_microns [lindex $tracks $track]] $top] \
      -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set top [ord::dbu_to_microns [$die yMax]]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set layer [[[ord::get_db] getTech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]

# keep pins off the corners, and four tracks between the clock and reset pins
set corner [ord::microns_to_dbu 1.0]
set pitch [$layer getPitch]
set middle_span [expr { 4 * $pitch * [llength $middle_group] }]
set west_tracks {}
set middle_tracks {}
set east_tracks {}
foreach x $tracks {
  if { $x < [$die xMin] + $corner || $x > [$die xMax] - $corner } {
    continue
  }
  if { $x < $middle - $middle_span / 2 - 2 * $pitch } {
    lappend west_tracks $x
  } elseif { $x > $middle + $middle_span / 2 + 2 * $pitch } {
    lappend east_tracks $x
  } elseif { abs($x - $middle) <= $middle_span / 2 } {
    lappend middle_tracks $x
  }
}

spread [ordered_pins $block $west_groups] $west_tracks $top
spread [ordered_pins $block [list $middle_group]] $middle_tracks $top
spread [ordered_pins $block $east_groups] $east_tracks $top

# every port has a place in the plan
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports outside the pin plan: $unplaced"
}
