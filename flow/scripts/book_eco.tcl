source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# release 1.0's cells are held in place until the end
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus FIRM
    set held([$inst getName]) 1
  }
}
set report_dir $::env(REPORTS_DIR)

# the resynthesized netlist of the patched RTL
# cells by name with their master and pin connections, and the driver of each net
proc strip_name { name } {
  return [string trim [string trimleft [string trim $name] "\\"]]
}

proc read_netlist { path } {
  global new_cell new_driver db
  set file [open $path]
  set text [read $file]
  close $file

  foreach statement [split [string map {";" "\x01"} $text] "\x01"] {
    if { ![regexp {^\s*(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement match master name body] } {
      continue
    }
    set db_master [$db findMaster $master]
    if { $db_master == "NULL" } {
      continue
    }
    set name [strip_name $name]
    set pins {}
    foreach {pin_match bus nets} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      # a bus pin of a partition is joined to a list of nets, most significant bit first
      set nets [split [string trim [string trim $nets] "{}"] ","]
      set bit [llength $nets]
      foreach net $nets {
        incr bit -1
        set pin [expr { [llength $nets] > 1 ? "$bus\[$bit\]" : $bus }]
        set net [strip_name $net]
        dict set pins $pin $net
        set mterm [$db_master findMTerm $pin]
        if { $mterm != "NULL" && [$mterm getIoType] == "OUTPUT" } {
          set new_driver($net) [list $name $pin]
        }
      }
    }
    set new_cell($name) [list $master $pins]
  }
  utl::info FLW 960 "resynthesized netlist: [array size new_cell] cells"
}

read_netlist $::env(ECO_NETLIST)

# the filler cells leave the free sites to the new cells, and come back at the end
global_route -start_incremental
remove_fillers

# new cells and nets of the change
# gates and nets come in under the resynthesized netlist's names with the prefix eco_,
# because that netlist numbers its gates anew and its names can meet release 1.0's
set added_insts {}
set touched_nets {}
set removed_names {}

proc touch_net { net } {
  global touched_nets
  if { [lsearch -exact $touched_nets $net] < 0 } {
    lappend touched_nets $net
  }
}

# the database keeps the brackets of a flattened name escaped, as the netlists write them
proc database_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc make_cell { name master } {
  global block db added_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 961 "cannot make $name ($master)"
  }
  lappend added_insts $inst
  return $inst
}

# nets that release 1.0 keeps as they are, such as the scan enable tree, are opened for
# the one connection and closed again
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    touch_net $old_net
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  touch_net $net
}

proc is_register { master } {
  return [regexp {^(DFF|SDF|ICG)} $master]
}

# the database net that carries a net of the resynthesized netlist, made with the gates of
# its cone where they are new; the cone ends at registers, partition pins and ports
proc cone_net { name } {
  global block new_cell new_driver cone_map
  if { [info exists cone_map($name)] } {
    return $cone_map($name)
  }

  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    set cone_map($name) [$bterm getNet]
    return $cone_map($name)
  }

  if { ![info exists new_driver($name)] } {
    utl::error FLW 962 "net $name of the resynthesized netlist has no driver"
  }
  lassign $new_driver($name) cell pin
  lassign $new_cell($cell) master pins

  if { [is_register $master] || [string match u_expiry* $cell] } {
    set inst [$block findInst $cell]
    if { $inst == "NULL" } {
      utl::error FLW 963 "register or partition $cell is not in the database"
    }
    set cone_map($name) [[$inst findITerm $pin] getNet]
    return $cone_map($name)
  }

  set inst [make_cell eco_$cell $master]
  set net [odb::dbNet_create $block [database_name eco_$name]]
  set cone_map($name) $net
  foreach {input input_net} $pins {
    if { $input == $pin } {
      connect $inst $pin $net
    } else {
      connect $inst $input [cone_net $input_net]
    }
  }
  return $net
}

# a register's next state taken from the resynthesized netlist
proc import_next_state { register } {
  global block new_cell
  lassign $new_cell($register) master pins
  set inst [$block findInst $register]
  connect $inst D [cone_net [dict get $pins D]]
}

# halt register, beside the core registers
# the new flops are scan flops like every other, and hang on the clock leaf and scan
# enable of the configured bit, a core register of the same block on the ungated clock
set configured [$block findInst {u_surface_interp.configured$_SDFFE_PP0P_}]
set clock_net [[$configured findITerm CLK] getNet]
set scan_enable_net [[$configured findITerm SE] getNet]
set halt_registers {}
foreach name [lsort -dictionary [array names new_cell {u_surface_interp.halt\[*}]] {
  lassign $new_cell($name) master pins
  set inst [make_cell $name [string map {DFFHQNx1 SDFHx1} $master]]
  connect $inst CLK $clock_net
  connect $inst SE $scan_enable_net
  set cone_map([dict get $pins QN]) [odb::dbNet_create $block [database_name eco_[dict get $pins QN]]]
  connect $inst QN $cone_map([dict get $pins QN])
  lappend halt_registers $inst
}
if { [llength $halt_registers] != 8 } {
  utl::error FLW 964 "expected 8 halt flops in the resynthesized netlist, found [llength $halt_registers]"
}
foreach name [lsort -dictionary [array names new_cell {u_surface_interp.halt\[*}]] {
  import_next_state $name
}

# flop e joins chain e at the end of the top's segment, ahead of the gate that holds the
# first partition's scan input at 0 outside shift
proc chain_end { gate } {
  foreach iterm [$gate getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    while { $driver != "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]] } {
      set driver [[[$driver getInst] findITerm A] getNet]
      set driver [$driver getFirstOutput]
    }
    if { $driver != "NULL" && [string match {SDFH*} [[[$driver getInst] getMaster] getName]] } {
      return $iterm
    }
  }
  utl::error FLW 975 "no chain ends at [$gate getName]"
}

set first_partition [$block findInst u_expiry0]
for { set chain 0 } { $chain < 8 } { incr chain } {
  set gate [[[[$first_partition findITerm "scan_in\[$chain\]"] getNet] getFirstOutput] getInst]
  set end [chain_end $gate]
  set halt [lindex $halt_registers $chain]
  connect $halt SI [$end getNet]
  connect $gate [[$end getMTerm] getName] [[$halt findITerm QN] getNet]
}

# read-back of the mask in the core's return data
for { set bit 0 } { $bit < 8 } { incr bit } {
  import_next_state "u_ring_core_port.return_data\[$bit\]\$_SDFFE_PP0P_"
}

# capture registers
# where the new next state is the same two-input AND of the partition's list bit as in
# release 1.0, the gate stays and only its enable pin moves to the new net. the other
# bits, bit 16 of each edge, take the new netlist's gate
set kept_gates 0
set new_gates 0
foreach name [lsort [array names new_cell {u_merge_chain.held_*}]] {
  lassign $new_cell($name) master pins
  if { ![is_register $master] } {
    continue
  }
  lassign $new_driver([dict get $pins D]) new_gate new_pin
  lassign $new_cell($new_gate) new_master new_pins

  set register [$block findInst $name]
  set old_gate [[[$register findITerm D] getNet] getFirstOutput]
  set kept 0
  if { [string match AND2x* $new_master] && $old_gate != "NULL" } {
    set old_gate [$old_gate getInst]
    set list_bit ""
    set enable ""
    foreach input {A B} {
      set net [dict get $new_pins $input]
      if { [string match u_expiry* [lindex $new_driver($net) 0]] } {
        set list_bit [cone_net $net]
      } else {
        set enable $net
      }
    }
    if { [string match AND2x* [[$old_gate getMaster] getName]] && $list_bit != "" && $enable != "" } {
      foreach input {A B} {
        set iterm [$old_gate findITerm $input]
        if { [$iterm getNet] != $list_bit } {
          set enable_pin $input
        }
      }
      if { [[[$old_gate findITerm A] getNet] getName] == [$list_bit getName] || \
           [[[$old_gate findITerm B] getNet] getName] == [$list_bit getName] } {
        connect $old_gate $enable_pin [cone_net $enable]
        set kept 1
        incr kept_gates
      }
    }
  }
  if { !$kept } {
    import_next_state $name
    incr new_gates
  }
}
utl::info FLW 965 "capture registers: $kept_gates gates kept with a new enable, $new_gates new next states"

# dead logic
# every cell whose outputs lost their last load goes, and then the cells behind it
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach net $touched_nets {
  lappend candidates [$net getName]
}
set swept 0
while { [llength $candidates] > 0 } {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if { $net == "NULL" || [has_loads $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [is_register $master] || [[$inst getMaster] isBlock] } {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_loads [$iterm getNet]] } {
      set dead 0
    }
  }
  if { !$dead } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend candidates [[$iterm getNet] getName]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed_names [$inst getName]
  set index [lsearch -exact $added_insts $inst]
  if { $index >= 0 } {
    set added_insts [lreplace $added_insts $index $index]
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      set index [lsearch -exact $touched_nets $output]
      if { $index >= 0 } {
        set touched_nets [lreplace $touched_nets $index $index]
      }
      odb::dbNet_destroy $output
    }
  }
  incr swept
}
utl::info FLW 966 "dead logic: $swept cells removed"
set file [open $report_dir/eco_removed.txt w]
puts $file [join [lsort $removed_names] "\n"]
close $file

global_connect

# placement of the new cells
# each new cell starts at the centre of the placed pins that it connects to, over a few
# rounds so that cells behind new cells follow them
proc pin_centre { inst placed } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst } {
        continue
      }
      if { [dict exists $placed $other_inst] } {
        lassign [dict get $placed $other_inst] other_x other_y
      } elseif { [$other_inst isPlaced] } {
        lassign [$other getAvgXY] found other_x other_y
        if { !$found } {
          continue
        }
      } else {
        continue
      }
      set x [expr { $x + $other_x }]
      set y [expr { $y + $other_y }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set placed [dict create]
set register_home [lrange [[[$block findInst {u_surface_interp.configured$_SDFFE_PP0P_}] findITerm QN] getAvgXY] 1 2]
foreach inst $halt_registers {
  dict set placed $inst $register_home
}
for { set round 0 } { $round < 6 } { incr round } {
  foreach inst $added_insts {
    if { [lsearch -exact $halt_registers $inst] >= 0 } {
      continue
    }
    set centre [pin_centre $inst $placed]
    if { $centre != {} } {
      dict set placed $inst $centre
    }
  }
}

# the legalizer moves only the cells of the change into free sites, since every other cell
# is held
proc legalize { new_insts } {
  global block
  foreach inst $new_insts {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
}

foreach inst $added_insts {
  if { ![dict exists $placed $inst] } {
    utl::error FLW 967 "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr { int($x - [[$inst getMaster] getWidth] / 2) }] [expr { int($y - [[$inst getMaster] getHeight] / 2) }]
}
legalize $added_insts

# wires of the nets that changed are routed anew
foreach net $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 970 "change: [llength $added_insts] cells added, [llength $removed_names] removed, [llength $touched_nets] nets touched"
write_db $::env(RESULTS_DIR)/5_9_1_eco_placed.odb

# timing of the change
# release 1.0's cells are held as they are, so the repairs size and buffer only the new
# logic and its nets
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_dont_touch [get_cells *]
unset_dont_touch [get_cells {eco_* u_surface_interp.halt*}]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    $net setDoNotTouch 1
  }
}
foreach net $touched_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

if { [env_var_exists_and_non_empty BOOK_REPAIR_SETTINGS] } {
  source $::env(BOOK_REPAIR_SETTINGS)
}
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup -skip_cell_moves
repair_timing_helper -hold -skip_cell_moves

set repair_insts {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] } {
    lappend repair_insts $inst
  } elseif { [$inst isDoNotTouch] && $before($name) != [[$inst getMaster] getName] } {
    lappend changed $name
  }
}
if { [llength $changed] > 0 } {
  utl::error FLW 972 "the repair changed [llength $changed] cells of release 1.0, first [lindex $changed 0]"
}
foreach inst $repair_insts {
  lappend added_insts $inst
}
legalize $repair_insts
foreach inst $repair_insts {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      touch_net [$iterm getNet]
      if { [[$iterm getNet] getWire] != "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
}
global_route -end_incremental
utl::info FLW 971 "repair: [llength $repair_insts] cells added"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/5_9_2_eco_repaired.odb

# fill and routing
# the gaps left beside the new cells take new filler cells under a prefix of their own
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $report_dir/5_9_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_9_eco_antenna.rpt

# what the change added, removed and resized against release 1.0
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] } {
    lappend added $name
  } elseif { $start_master($name) != [[$inst getMaster] getName] } {
    lappend resized $name
  }
  set present($name) 1
}
set removed {}
foreach name [array names start_master] {
  if { ![info exists present($name)] } {
    lappend removed $name
  }
}
set file [open $report_dir/eco_change.txt w]
foreach {title names} [list added $added removed $removed resized $resized] {
  puts $file "$title [llength $names]"
  foreach name [lsort $names] {
    puts $file "  $name"
  }
}
close $file
utl::info FLW 973 "against release 1.0: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized (fillers included)"
if { [llength $resized] > 0 } {
  utl::error FLW 974 "cells of release 1.0 were resized, first [lindex [lsort $resized] 0]"
}

foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [info exists held([$inst getName])] } {
    $inst setPlacementStatus PLACED
  }
}
unset_dont_touch [get_cells *]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
