# banks on the register tree
# each bank's clock pin joins the leaf net whose buffer stands nearest to it, on a branch
# that no clock gate passes, so that the bank is clocked with the registers around it
set block [ord::get_db_block]

proc buffer_path_to_port { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}

foreach entry $::bank_clock_pins {
  lassign $entry name root
  set bank [$block findInst $name]
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_gap 0
  foreach leaf $leaves {
    lassign $leaf net driver
    if { [buffer_path_to_port $net] != $root } {
      continue
    }
    lassign [$driver getLocation] dx dy
    set gap [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best == "NULL" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best == "NULL" } {
    error "no ungated leaf of $root near bank $name"
  }
  $pin connect $best
  puts [format "clock tree: %s on %s, %.1f um from its buffer" $name [$best getName] [ord::dbu_to_microns $best_gap]]
}

# constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# hold on the scan hops
# the constraints hold scan_en low through the whole flow, so the hops from QN to SI are
# repaired here with the chains in shift, and the functional setting is put back
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
if { [catch { check_placement -verbose } violations] || ($violations != "" && $violations != 0) } {
  error "placement is not legal after the clock tree: $violations"
}

# reports
source [file join [file dirname [info script]] timing_report.tcl]
report_placed_timing 4_cts
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -clock core_clk
  report_clock_skew -corner $corner -clock core_clk
}
