# Speed grade, top: hold repair on the routed database
#
# The flow's hold repair before routing pads only the ends that miss the hold margin there.
# An end that met it then and lost its margin in routing is left short (runs record "Speed
# grade: spare cells": tick_data[28] into u_tick_ingress.sequence_number[4], -6.0 ps at the
# fast corner in the flow's final report). This stage reads the routed and filled top
# (5_3_fillcell.odb), extracts it, and puts one buffer in front of the data pin of each
# register end under HOLD_ECO_MARGIN at the fast corner, placed beside that pin. Only the
# new cells are legalized, only the nets that they split are routed anew, and the filler
# cells are placed again. An end still under the margin after a round gets another buffer in
# the next, up to HOLD_ECO_ROUNDS rounds. The result is 5_4_hold_eco.odb, which the flow's
# last stages take as 5_route.odb.
#
# Settings (the grade top's configuration): HOLD_ECO_MARGIN, the hold slack in ps under
# which an end is padded; HOLD_ECO_BUFFER, the buffer; HOLD_ECO_SETUP_FLOOR, the setup slack
# in ps that an end must have at the slow corner before it is padded, since the buffer
# delays its data at the slow corner too; HOLD_ECO_ROUNDS, the most rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)
set buffer_cell $::env(HOLD_ECO_BUFFER)
set setup_floor $::env(HOLD_ECO_SETUP_FLOOR)
set rounds $::env(HOLD_ECO_ROUNDS)
set report [open $::env(REPORTS_DIR)/5_4_hold_eco.rpt w]

if { [llength $::env(CORNERS)] != 2 } {
  utl::error FLW 980 "the stage needs the slow and the fast corner, not '$::env(CORNERS)'"
}

# parasitics of the routed metal, read for each corner on its own, as sign-off does
proc extract_routed { tag } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_hold_eco_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# register data ends under the margin at the fast corner, worst first, as {pin slack}
proc hold_ends { limit } {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $limit \
                      -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] \
                    [get_property $path_end slack]]
  }
  return $ends
}

proc setup_slack { pin } {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_pins $pin] \
               -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst { delay corner } {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

extract_routed round0
set before_setup [worst max slow]
set before_hold [worst min fast]
puts $report "before: worst setup $before_setup ps (slow), worst hold $before_hold ps (fast)"
utl::info FLW 981 "routed top: worst setup $before_setup ps at the slow corner, worst hold $before_hold ps at the fast corner"

# one round: a buffer in front of each end under the margin, then legalization, fill and
# routing of the nets that the buffers split
set added_count 0
for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [hold_ends $margin]
  puts $report "round $round: register ends under the hold margin of $margin ps at the fast corner: [llength $ends]"
  if { [llength $ends] == 0 } {
    break
  }

  # each end is checked before anything is changed, so that a refused end leaves no half edit
  set pads {}
  foreach end $ends {
    lassign $end pin slack
    if { [llength [get_ports -quiet $pin]] > 0 } {
      utl::error FLW 983 "output port $pin is [format %.1f $slack] ps under the hold margin at the fast corner; the stage pads only register inputs"
    }
    set setup [setup_slack $pin]
    if { $setup == "" } {
      utl::error FLW 984 "$pin is [format %.1f $slack] ps from hold at the fast corner but has no setup path to measure"
    }
    if { $setup < $setup_floor } {
      utl::error FLW 985 "$pin is [format %.1f $slack] ps from hold, but its setup slack of [format %.1f $setup] ps at the slow corner is under $setup_floor ps"
    }
    puts $report [format "  %-60s hold %6.1f ps  setup %6.1f ps" $pin $slack $setup]
    lappend pads $pin
  }

  # the new cells take free sites beside their pins, every other cell is held where it is
  global_route -start_incremental
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  set added {}
  set touched {}
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pads {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 986 "$pin is not a pin of the database"
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 987 "$pin has no shape to place a buffer beside"
    }
    set inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
                -buffer_name hold_eco_ -net_name hold_eco_net_ \
                -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]
    set db_inst [$block findInst [get_full_name $inst]]
    if { $db_inst == "NULL" } {
      utl::error FLW 988 "the buffer in front of $pin was not found in the database"
    }
    lappend added $db_inst
    foreach db_iterm [$db_inst getITerms] {
      set net [$db_iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $touched $net] < 0 } {
        lappend touched $net
      }
    }
    puts $report "  [get_full_name $inst] ($buffer_cell) drives $pin"
  }
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  incr added_count [llength $added]
  utl::info FLW 989 "round $round: [llength $added] buffers added, [llength $touched] nets routed anew"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set drc_report $::env(REPORTS_DIR)/5_4_hold_eco_drc_$round.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if { ![file exists $drc_report] } {
    utl::error FLW 990 "the router wrote no violation report $drc_report"
  }
  if { [file size $drc_report] > 0 } {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    utl::error FLW 991 "the router left $violations violations after round $round (see $drc_report)"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_hold_eco_antenna_$round.rpt
  if { ![design_is_routed] } {
    utl::error FLW 992 "nets are left unrouted after round $round"
  }
  extract_routed round$round
}

# timing of the changed top
set after_setup [worst max slow]
set after_hold [worst min fast]
set left [hold_ends $margin]
foreach end $left {
  lassign $end pin slack
  puts $report [format "  left under the margin: %-60s hold %6.1f ps" $pin $slack]
}
puts $report "after: $added_count buffers, worst setup $after_setup ps (slow), worst hold $after_hold ps (fast), [llength $left] ends under the margin"
close $report
utl::info FLW 993 "changed top: $added_count buffers, worst setup $after_setup ps at the slow corner, worst hold $after_hold ps at the fast corner"
if { $after_hold < 0 } {
  utl::error FLW 994 "hold is still missed after $rounds rounds: $after_hold ps at the fast corner"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
