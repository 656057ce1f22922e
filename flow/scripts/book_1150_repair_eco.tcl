# Release 1.6, top: the grade's hold repair on the routed top, then the electrical limits of
# the nets that case analysis holds constant
#
# The flow times and repairs the top with scan_en and test_mode held by case analysis in the
# SDC, so it judges no slew, capacitance or fanout on the nets that carry them, and sign-off
# does. In release 1.6's layout a buffer that timing-driven placement had added drove 61 um of
# wire to u_expiry7/scan_en from a BUFx2, a slew of 395 ps against the partition pin's limit
# of 172 ps. After the hold repair this stage lifts the case analysis, runs the resizer's
# design repair on the fill-free top, legalizes only the cells that it added or resized with
# every other cell held, routes the nets of those cells anew and places the fill again. The
# result is 5_4_hold_eco.odb, as for the hold repair alone.

source [file join [file dirname [info script]] book_1150_hold_eco.tcl]

set report [open $::env(REPORTS_DIR)/5_4_hold_eco.rpt a]
unset_case_analysis [get_ports {scan_en test_mode}]
set before_count [sta::max_slew_violation_count]
puts $report "electrical, with scan_en and test_mode free: $before_count max slew violations"
utl::info FLW 995 "routed top with scan_en and test_mode free: $before_count max slew violations"

if { $before_count > 0 } {
  global_route -start_incremental
  remove_fillers
  array set master_before {}
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }

  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_design

  # the cells that the repair added or resized, and every net on their pins
  set changed {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists master_before($name)] && $master_before($name) == [[$inst getMaster] getName] } {
      continue
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" && [lsearch -exact $touched $net] < 0 } {
        lappend touched $net
      }
    }
    puts $report "  $name [[$inst getMaster] getName]"
  }

  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $changed $inst] < 0 } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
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
  utl::info FLW 996 "electrical repair: [llength $changed] cells added or resized, [llength $touched] nets routed anew"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set drc_report $::env(REPORTS_DIR)/5_4_electrical_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  if { ![file exists $drc_report] } {
    utl::error FLW 997 "the router wrote no violation report $drc_report"
  }
  if { [file size $drc_report] > 0 } {
    utl::error FLW 998 "the router left violations after the electrical repair (see $drc_report)"
  }
  if { ![design_is_routed] } {
    utl::error FLW 999 "nets are left unrouted after the electrical repair"
  }
  extract_routed electrical

  # slack is read with both inputs held at 0 again, as in the flow's constraints
  set after_count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set after_setup [worst max slow]
  set after_hold [worst min fast]
  puts $report "electrical, after: [llength $changed] cells added or resized, $after_count max slew violations, worst setup $after_setup ps (slow), worst hold $after_hold ps (fast)"
  if { $after_count > 0 } {
    utl::error FLW 1000 "$after_count max slew violations are left after the electrical repair"
  }
  if { $after_setup < 0 || $after_hold < 0 } {
    utl::error FLW 1001 "the electrical repair left setup at $after_setup ps (slow) and hold at $after_hold ps (fast)"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
}
close $report
