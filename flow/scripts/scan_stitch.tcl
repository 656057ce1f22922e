# eight chains on core_clk and one on ring_clk, each named by its scan_in and scan_out bit
set chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a register, through clock gates and buffers
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# scan flops by clock
set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend registers [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach clock [dict keys $registers] {
  if { ![dict exists $chains $clock] } {
    error "[llength [dict get $registers $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# a chain may not end on a synchronizer's first stage, whose output can be metastable
set first_stage {(^|[./])stage1(\[[0-9]+\])?($|[$.])}
set column_width [ord::microns_to_dbu 4.32]
set scan_enable [port_net $block scan_en]
set hop_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set long_hop [ord::microns_to_dbu 10.0]

proc distance { from to } {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

proc buffered_net { block master name net near } {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

proc pin_centre { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# at the top, segment j ends on scan_in[j] of the first partition, which the RTL joined
# straight to the port
set ::sink_instance [expr { [info exists ::env(SCAN_SINK_INSTANCE)] ? [$block findInst $::env(SCAN_SINK_INSTANCE)] : "NULL" }]
if { [info exists ::env(SCAN_SINK_INSTANCE)] && $::sink_instance == "NULL" } {
  error "no instance $::env(SCAN_SINK_INSTANCE) to end the chains on"
}

proc chain_sink { block port } {
  if { $::sink_instance == "NULL" } {
    return [$block findBTerm scan_out\[$port\]]
  }
  set pin [$::sink_instance findITerm scan_in\[$port\]]
  if { $pin == "NULL" } {
    error "[$::sink_instance getName] has no pin scan_in\[$port\]"
  }
  return $pin
}

proc sink_centre { block port } {
  if { $::sink_instance == "NULL" } {
    return [pin_centre $block scan_out\[$port\]]
  }
  set box [[chain_sink $block $port] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc take_nearest { pool_name point pattern } {
  upvar 1 $pool_name pool
  lassign $point px py
  set best -1
  set best_gap 0
  set index 0
  foreach inst $pool {
    lassign [$inst getLocation] x y
    set gap [expr { abs($x - $px) + abs($y - $py) }]
    if { ($pattern == "" || ![regexp $pattern [$inst getName]]) && ($best < 0 || $gap < $best_gap) } {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  if { $best < 0 } {
    error "no register left to end a chain"
  }
  set inst [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $inst
}

set group_by_clock [expr { [info exists ::env(SCAN_GROUP_BY_CLOCK)] && $::env(SCAN_GROUP_BY_CLOCK) }]
set chain_order [dict create]
set tied_nets {}
foreach {clock ports} $chains {
  if { ![dict exists $registers $clock] } {
    error "no scan flops on $clock"
  }
  set pool [dict get $registers $clock]

  # each chain starts and ends at the registers nearest its pins to keep the port paths
  # short, and its long hops fall between flops, which have a whole cycle
  set heads [dict create]
  set tails [dict create]
  foreach port $ports {
    dict set heads $port [take_nearest pool [pin_centre $block scan_in\[$port\]] ""]
    dict set tails $port [take_nearest pool [sink_centre $block $port] $first_stage]
  }

  # the rest in bands of equal count from south to north
  set located {}
  foreach inst $pool {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 2 $located]
  set band_size [expr { int(ceil([llength $located] / double([llength $ports]))) }]

  foreach port $ports {
    set band [lrange $located 0 [expr { $band_size - 1 }]]
    set located [lrange $located $band_size end]

    # with SCAN_GROUP_BY_CLOCK, the flops behind each clock gate of the band go one after
    # another, gates west to east by their mean x, since a hop between two gated branches
    # of the tree needs hold buffers for their skew
    set groups [dict create]
    foreach entry $band {
      set group ""
      if { $group_by_clock } {
        set group [[[[lindex $entry 0] findITerm CLK] getNet] getName]
      }
      dict lappend groups $group $entry
    }
    set group_order {}
    dict for {group entries} $groups {
      set sum_x 0
      foreach entry $entries {
        incr sum_x [lindex $entry 1]
      }
      lappend group_order [list $group [expr { double($sum_x) / [llength $entries] }]]
    }

    # across the band, or the group, west to east, in columns that run up and down in turn
    set order [list [dict get $heads $port]]
    foreach group [lsort -real -index 1 $group_order] {
      set keyed {}
      foreach entry [dict get $groups [lindex $group 0]] {
        lassign $entry inst x y
        set column [expr { $x / $column_width }]
        lappend keyed [list $inst $column [expr { $column % 2 ? -$y : $y }]]
      }
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $entry 0]
      }
    }
    lappend order [dict get $tails $port]

    # stitch from scan_in through SI and QN
    # long hops and scan_out get a buffer next to the flop that drives them, to keep long
    # scan wires off the flop's own net
    set previous [port_net $block scan_in\[$port\]]
    if { $::sink_instance != "NULL" } {
      [chain_sink $block $port] disconnect
    }
    set previous_inst "NULL"
    set hop 0
    foreach inst $order {
      if { $previous_inst != "NULL" && [distance $previous_inst $inst] > $long_hop } {
        set previous [buffered_net $block $hop_buffer scan_hop_${port}_$hop $previous $previous_inst]
        incr hop
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
      }
      set previous [$output getNet]
      set previous_inst $inst
    }
    set scan_out [chain_sink $block $port]
    if { $::sink_instance == "NULL" && [$scan_out getNet] != "NULL" } {
      lappend tied_nets [[$scan_out getNet] getName]
      $scan_out disconnect
    }
    $scan_out connect [buffered_net $block $hop_buffer scan_out_${port}_buffer $previous $previous_inst]
    puts "scan chain $port: [llength $order] flops, long hops buffered: $hop"
    dict set chain_order $port $order
  }
}

# at the top, the last partition's chain outputs take over scan_out from the ties of the RTL
if { [info exists ::env(SCAN_SOURCE_INSTANCE)] } {
  set source_instance [$block findInst $::env(SCAN_SOURCE_INSTANCE)]
  if { $source_instance == "NULL" } {
    error "no instance $::env(SCAN_SOURCE_INSTANCE) to take the chains from"
  }
  foreach {clock ports} $chains {
    foreach port $ports {
      set pin [$source_instance findITerm scan_out\[$port\]]
      if { [$pin getNet] == "NULL" } {
        $pin connect [odb::dbNet_create $block [$source_instance getName]_scan_out_$port]
      }
      set scan_out [$block findBTerm scan_out\[$port\]]
      if { [$scan_out getNet] != "NULL" } {
        # the tie net keeps the port's name and may still feed other constants, so it is
        # renamed, or the written netlist and parasitics would give two nets one name
        set tie [$scan_out getNet]
        $scan_out disconnect
        $tie rename scan_out_tie_$port
        lappend tied_nets [$tie getName]
      }
      $scan_out connect [$pin getNet]
    }
  }
}

# the tie cells and buffers that held scan_out low in the RTL now drive nothing
foreach name [lsort -unique $tied_nets] {
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" } {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] > 1 } {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "NULL" }]
  }
}

# scan enable tree: a buffer for every run of flops along a chain, and one for every
# chain over those
set leaf_size 24
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]

proc drive_group { block master name source iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

dict for {port order} $chain_order {
  set leaves {}
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    set run {}
    foreach inst [lrange $order $first [expr { $first + $leaf_size - 1 }]] {
      lappend run [$inst findITerm SE]
    }
    set leaf [expr { $first / $leaf_size }]
    lappend leaves [drive_group $block $leaf_master scan_enable_${port}_$leaf $scan_enable $run]
  }
  drive_group $block $trunk_master scan_enable_$port $scan_enable $leaves
}

source [file join [file dirname [info script]] timing_report.tcl]
if { ![check_setup -verbose] } {
  error "check_setup found faults after scan stitching"
}
report_placed_timing 3_3_place_gp
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
